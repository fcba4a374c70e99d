#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

SUMMARY = re.compile(r"^LATENCY judged (\d+) worst (-?\d+) misses (\d+) limit (\d+)$")
MISS = re.compile(r"^LATENCY MISS bundle (\d+) length (\d+) latency (-?\d+) limit (\d+) clk (\d+)$")
GOAL_FIGURE = "bench_latency_cycles"


class ParseError(Exception):
    pass


def spec_limit(limits_path):
    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ParseError(f"{limits_path}: {error}")
    for goal in limits.get("goal", []):
        if goal.get("figure") == GOAL_FIGURE and "max" in goal:
            return int(goal["max"])
    raise ParseError(f"{limits_path}: no goal with a max for {GOAL_FIGURE}")


def run_names(design_path):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        plusargs = design["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ParseError(f"{design_path}: bench plusargs not readable ({error})")
    if not plusargs:
        raise ParseError(f"{design_path}: the bench has no runs")
    return [",".join(word.lstrip("+") for word in entry.split()) for entry in plusargs]


def read_run(path, limit):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")

    summaries = []
    misses = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("LATENCY"):
            continue
        summary = SUMMARY.match(line)
        miss = MISS.match(line)
        if summary:
            summaries.append(tuple(int(value) for value in summary.groups()))
        elif miss:
            misses.append(int(miss.group(3)))
        else:
            raise ParseError(f"{path}:{number}: line not understood: {line}")

    if len(summaries) != 1:
        raise ParseError(f"{path}: {len(summaries)} latency summary lines, expected 1")
    judged, worst, count, bench_limit = summaries[0]
    if bench_limit != limit:
        raise ParseError(f"{path}: the bench judged against {bench_limit} cycles, the limit is {limit}")
    if count > 0 and not misses:
        raise ParseError(f"{path}: {count} misses counted but none listed")
    if any(latency <= limit for latency in misses):
        raise ParseError(f"{path}: a listed miss is within the limit")
    return judged, worst, count


def main():
    parser = argparse.ArgumentParser(description="Hold every bench run's latency, without backpressure, to the limit.")
    parser.add_argument("bench_dir", type=Path, help="folder with the bench's run logs")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--limits", type=Path, default=Path("signoff/matlock_nce.limits.toml"))
    args = parser.parse_args()

    try:
        limit = spec_limit(args.limits)
        names = run_names(args.design)
        results = {name: read_run(args.bench_dir / f"run.{name}.log", limit) for name in names}
    except ParseError as error:
        print(f"ERROR {error}")
        return 2

    failed = 0
    for name, (judged, worst, count) in results.items():
        verdict = "FAIL" if count > 0 or worst > limit else "ok"
        failed += verdict == "FAIL"
        worst_text = str(worst) if judged else "none"
        print(f"{verdict:4}  {name:28} {judged:6} bundles judged, worst {worst_text} cycles, {count} over {limit}")
    if failed:
        print(f"FAIL latency: {failed} of {len(results)} runs have bundles over {limit} cycles without backpressure")
        return 1
    print(f"PASS latency: every bundle judged in {len(results)} runs within {limit} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
