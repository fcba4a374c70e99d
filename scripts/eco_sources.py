#!/usr/bin/env python3

import argparse
import json
import shutil
import sys
from pathlib import Path

COPIED_FOLDERS = ("rtl", "tb", "model")


class DesignError(Exception):
    pass


def source_entries(design):
    bench = design.get("bench") or {}
    for container, key in ((design, "files"), (design, "inc"), (design, "model"),
                           (bench, "files"), (bench, "inc"), (bench, "data")):
        if container.get(key):
            yield container, key


def named_paths(design):
    paths = []
    for container, key in source_entries(design):
        value = container[key]
        paths.extend([value] if isinstance(value, str) else value)
    return list(dict.fromkeys(path for path in paths if Path(path).parts[0] in COPIED_FOLDERS))


def read_design(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise DesignError(f"{path}: {error}")


def copy_sources(design, destination):
    for name in named_paths(design):
        source = Path(name)
        target = destination / source
        if source.is_dir():
            shutil.copytree(source, target, dirs_exist_ok=True)
        elif source.is_file():
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
        else:
            raise DesignError(f"{name} is named in the design file but missing")


def moved_design(design, destination):
    moved = json.loads(json.dumps(design))
    copied = set(named_paths(design))
    for container, key in source_entries(moved):
        value = container[key]
        move = lambda path: str(destination / path) if path in copied else path
        container[key] = move(value) if isinstance(value, str) else [move(path) for path in value]
    return moved


def retimed_design(design, periods, plusargs):
    for setting in periods:
        port, _, value = setting.partition("=")
        try:
            period = float(value)
        except ValueError:
            raise DesignError(f"--period {setting}: give PORT=NS")
        clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == port]
        if not clocks:
            raise DesignError(f"--period {setting}: the design file has no clock on port {port}")
        for clock in clocks:
            clock["period_ns"] = period
            clock["target_ns"] = period
    if plusargs:
        bench = design.get("bench") or {}
        if not bench.get("plusargs"):
            raise DesignError("--plusarg: the design file has no bench runs")
        bench["plusargs"] = [" ".join([run] + plusargs) for run in bench["plusargs"]]
    return design


def main():
    parser = argparse.ArgumentParser(description="Copy the sources that a design file names, for patching.")
    parser.add_argument("design", type=Path)
    parser.add_argument("--list", action="store_true", help="print the files and folders that a copy takes")
    parser.add_argument("--to", type=Path, help="folder that receives the copies, with their paths kept")
    parser.add_argument("--write", type=Path, help="design file to write, naming the copies")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="period of the clock on PORT in the design file written")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every bench run of that file")
    args = parser.parse_args()

    try:
        design = read_design(args.design)
        if args.list:
            files = []
            for name in named_paths(design):
                path = Path(name)
                files.extend(sorted(str(file) for file in path.rglob("*") if file.is_file()) if path.is_dir() else [name])
            print(" ".join(files))
            return 0
        if not args.to or not args.write:
            raise DesignError("give --list, or --to and --write")
        copy_sources(design, args.to)
        args.write.parent.mkdir(parents=True, exist_ok=True)
        moved = retimed_design(moved_design(design, args.to), args.period, args.plusarg)
        args.write.write_text(json.dumps(moved, indent=2) + "\n")
    except DesignError as error:
        print(f"eco sources: {error}", file=sys.stderr)
        return 1
    print(f"eco sources: {len(named_paths(design))} files copied to {args.to}, design file {args.write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
