#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from pathlib import Path

FORMAT = 1
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
GROUPS_SHOWN = 10
INSTANCES_SHOWN = 40


class DigestError(Exception):
    pass


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


# DEF COMPONENTS
def read_def(path):
    header = {}
    declared = None
    statements = []
    try:
        with open(path) as handle:
            text = ""
            inside = False
            for line in handle:
                words = line.split()
                if not inside:
                    if words[:1] == ["DESIGN"]:
                        header["design"] = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        header["units"] = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        header["die"] = " ".join(word for word in words[1:] if word not in ("(", ")", ";"))
                    elif words[:1] == ["COMPONENTS"]:
                        declared = int(words[1])
                        inside = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                text += " " + line
                while ";" in text:
                    statement, text = text.split(";", 1)
                    if statement.strip():
                        statements.append(statement.split())
            else:
                raise DigestError(f"{path}: no COMPONENTS section" if declared is None
                                  else f"{path}: COMPONENTS has no END")
    except OSError as error:
        raise DigestError(f"{path}: {error.strerror}")
    except (ValueError, IndexError):
        raise DigestError(f"{path}: a header or COMPONENTS line not understood")
    for key in ("design", "units", "die"):
        if key not in header:
            raise DigestError(f"{path}: no {key.upper()} statement ahead of COMPONENTS")

    instances = []
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise DigestError(f"{path}: component not understood: {' '.join(words)[:120]}")
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", "-", "-", "-"
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] in STATUSES:
                status = words[index + 1]
                if status != "UNPLACED":
                    place = words[index + 2:index + 7]
                    if (len(place) != 5 or place[0] != "(" or place[3] != ")"
                            or not all(re.fullmatch(r"-?\d+", value) for value in place[1:3])):
                        raise DigestError(f"{path}: placement of {name} not understood")
                    x, y, orient = place[1], place[2], place[4]
        instances.append((name, master, x, y, orient, status))
    if len(instances) != declared:
        raise DigestError(f"{path}: COMPONENTS declares {declared} and holds {len(instances)}")
    return header, instances


# An instance falls in the group of its row (its y) and of the tile of its x, so that one moved or changed
# instance changes one or two small groups that the comparison can name.
def group_of(instance, tile):
    name, master, x, y, orient, status = instance
    if status == "UNPLACED":
        return "unplaced"
    return f"{y} {int(x) // tile * tile}"


def instance_line(instance):
    return " ".join(instance)


def instance_groups(instances, tile):
    groups = {}
    for instance in instances:
        groups.setdefault(group_of(instance, tile), []).append(instance_line(instance))
    return {key: sorted(lines) for key, lines in groups.items()}


# GDS LAYERS
# Each cell's own shapes are hashed per layer in the cell's own coordinates, every area shape as its normalized
# polygon or box, so the same geometry hashes the same whatever its record type or its order in the file. A
# layer's hash then covers every cell that has shapes on it, by that content hash and the sorted list of all the
# places where the cell stands in the flattened layout.
def shape_line(shape):
    if shape.is_text():
        text = shape.text
        return f"T {text.trans} {text.string!r}"
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.is_box():
            return f"B {polygon.bbox()}"
        return f"P {polygon}"
    raise DigestError(f"a shape of a kind not hashed: {shape}")


def read_gds(path):
    import klayout.db as db
    if not Path(path).is_file():
        raise DigestError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DigestError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError(f"{path}: {len(tops)} top cells")

    places = {tops[0].cell_index(): [db.ICplxTrans()]}
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        parents = places.get(index, [])
        for instance in cell.each_inst():
            child = places.setdefault(instance.cell_index, [])
            for trans in instance.cell_inst.each_cplx_trans():
                child.extend(parent * trans for parent in parents)
    place_hashes = {index: sha(sorted(str(trans) for trans in found)) for index, found in places.items()}

    layers = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = f"{info.layer}/{info.datatype}"
        rows = []
        shapes = 0
        for cell in layout.each_cell():
            own = cell.shapes(layer)
            if own.is_empty():
                continue
            count = len(places.get(cell.cell_index(), []))
            content = sha(sorted(shape_line(shape) for shape in own.each()))
            rows.append(f"{content} {count} {place_hashes.get(cell.cell_index(), sha([]))}")
            shapes += own.size() * count
        if rows:
            layers[key] = (shapes, sha(sorted(rows)))
    return {"top": tops[0].name, "dbu": f"{layout.dbu:g}", "layers": layers}


def layer_names(path):
    if path is None:
        return {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DigestError(f"{path}: {error.strerror}")
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names.setdefault(f"{layer}/{datatype}", name)
    if not names:
        raise DigestError(f"{path}: no layer map entry")
    return names


# DIGEST FILE
def digest_of(def_path, gds_path, tile_um, names):
    header, instances = read_def(def_path)
    tile = tile_um * header["units"]
    groups = instance_groups(instances, tile)
    gds = read_gds(gds_path)
    return {
        "design": header["design"], "units": str(header["units"]), "die": header["die"], "tile_um": str(tile_um),
        "instances": (len(instances), sha(sorted(instance_line(instance) for instance in instances))),
        "groups": {key: (len(lines), sha(lines)[:16]) for key, lines in groups.items()},
        "group_lines": groups,
        "gds_top": gds["top"], "gds_dbu": gds["dbu"],
        "layers": {key: (shapes, value, names.get(key, "-")) for key, (shapes, value) in gds["layers"].items()},
    }


def write_digest(digest, path, sources, note):
    lines = [f"# Written by scripts/layout_digest.py from {sources}" + (f", {note}" if note else "")]
    lines.append(f"format {FORMAT}")
    for key in ("design", "units", "die", "tile_um"):
        lines.append(f"{key} {digest[key]}")
    lines.append("instances {} {}".format(*digest["instances"]))
    for key in sorted(digest["groups"], key=group_order):
        lines.append("group {} {} {}".format(key, *digest["groups"][key]))
    lines.append(f"gds_top {digest['gds_top']}")
    lines.append(f"gds_dbu {digest['gds_dbu']}")
    for key in sorted(digest["layers"], key=layer_order):
        shapes, value, name = digest["layers"][key]
        lines.append(f"layer {key} {name} {shapes} {value}")
    Path(path).write_text("\n".join(lines) + "\n")


def load_digest(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DigestError(f"{path}: {error.strerror}")
    digest = {"groups": {}, "layers": {}}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "group":
                digest["groups"][" ".join(words[1:-2])] = (int(words[-2]), words[-1])
            elif words[0] == "layer" and len(words) == 5:
                digest["layers"][words[1]] = (int(words[3]), words[4], words[2])
            elif words[0] == "instances" and len(words) == 3:
                digest["instances"] = (int(words[1]), words[2])
            elif words[0] == "die":
                digest["die"] = " ".join(words[1:])
            elif words[0] in ("format", "design", "units", "tile_um", "gds_top", "gds_dbu") and len(words) == 2:
                digest[words[0]] = words[1]
            else:
                raise ValueError
        except ValueError:
            raise DigestError(f"{path}:{number}: line not understood: {line}")
    missing = [key for key in ("format", "design", "units", "die", "tile_um", "instances", "gds_top", "gds_dbu")
               if key not in digest]
    if missing:
        raise DigestError(f"{path}: no {', '.join(missing)} line")
    if digest["format"] != str(FORMAT):
        raise DigestError(f"{path}: format {digest['format']}, this script reads {FORMAT}")
    if not digest["groups"] or not digest["layers"]:
        raise DigestError(f"{path}: no instance group or no layer")
    return digest


def group_order(key):
    return (1, 0, 0) if key == "unplaced" else (0, *map(int, key.split()))


def layer_order(key):
    return tuple(map(int, key.split("/")))


def layer_label(key, *digests):
    for digest in digests:
        name = digest["layers"].get(key, (0, "", "-"))[2]
        if name != "-":
            return f"{key} {name}"
    return key


# COMPARISONS
def layer_differences(before, after):
    found = []
    for key in sorted(set(before["layers"]) | set(after["layers"]), key=layer_order):
        old = before["layers"].get(key)
        new = after["layers"].get(key)
        if old is None:
            found.append((key, f"{new[0]} shapes, not in the reference"))
        elif new is None:
            found.append((key, f"{old[0]} shapes in the reference, none now"))
        elif old[1] != new[1]:
            found.append((key, f"{old[0]} shapes in the reference, {new[0]} now, hash differs"))
    return found


def compare(reference, current, def_path):
    problems = []
    changed = []
    for key in ("design", "units", "die", "gds_top", "gds_dbu"):
        if reference[key] != current[key]:
            problems.append(f"{key} {current[key]}, {reference[key]} in the reference")

    count, value = reference["instances"]
    if (count, value) != current["instances"]:
        changed = sorted(key for key in set(reference["groups"]) | set(current["groups"])
                         if reference["groups"].get(key) != current["groups"].get(key))
        problems.append(f"instances: {current['instances'][0]} in {def_path}, {count} in the reference, "
                        f"{len(changed)} groups differ")
        for key in sorted(changed, key=group_order)[:GROUPS_SHOWN]:
            old = reference["groups"].get(key, (0, ""))[0]
            lines = current["group_lines"].get(key, [])
            if key == "unplaced":
                where = key
            else:
                y, x = (int(coordinate) / int(reference["units"]) for coordinate in key.split())
                where = f"row y {y:g} um, x {x:g} to {x + int(reference['tile_um']):g} um"
            problems.append(f"  group {where}: {len(lines)} instances now, {old} in the reference")
            problems.extend(f"    {line}" for line in lines[:INSTANCES_SHOWN])
            if len(lines) > INSTANCES_SHOWN:
                problems.append(f"    and {len(lines) - INSTANCES_SHOWN} more")
        if len(changed) > GROUPS_SHOWN:
            problems.append(f"  and {len(changed) - GROUPS_SHOWN} more groups")

    layers = layer_differences(reference, current)
    for key, text in layers:
        problems.append(f"layer {layer_label(key, reference)}: {text}")
    return problems, len(changed), len(layers)


def layers_of(path, names):
    if Path(path).suffix == ".gds":
        gds = read_gds(path)
        return {"layers": {key: (shapes, value, names.get(key, "-")) for key, (shapes, value) in gds["layers"].items()}}
    return load_digest(path)


def main():
    parser = argparse.ArgumentParser(description="Digest of a final layout: its placed instances from the DEF and "
                                                 "a hash of each GDS layer's shapes.")
    parser.add_argument("--layer-names", type=Path, help="layer map of the kit (.lyt) to name the GDS layers by")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the digest of a DEF and its GDS")
    write.add_argument("digest", type=Path)
    write.add_argument("--def", dest="def_path", type=Path, required=True)
    write.add_argument("--gds", type=Path, required=True)
    write.add_argument("--tile-um", type=int, default=10, help="width of an instance group along a row")
    write.add_argument("--note", default="", help="what the layout is, for the digest's first line")
    check = commands.add_parser("compare", help="compare a DEF and its GDS with a digest; exit 1 on any difference")
    check.add_argument("digest", type=Path)
    check.add_argument("--def", dest="def_path", type=Path, required=True)
    check.add_argument("--gds", type=Path, required=True)
    listing = commands.add_parser("layers", help="list the GDS layers that differ between two digests or GDS files")
    listing.add_argument("before", type=Path)
    listing.add_argument("after", type=Path)
    args = parser.parse_args()

    try:
        names = layer_names(args.layer_names)
        if args.command == "write":
            digest = digest_of(args.def_path, args.gds, args.tile_um, names)
            write_digest(digest, args.digest, f"{args.def_path.name} and {args.gds.name}", args.note)
            print(f"layout digest: {args.digest}, {digest['instances'][0]} instances in {len(digest['groups'])} "
                  f"groups, {len(digest['layers'])} layers")
            return 0

        if args.command == "compare":
            reference = load_digest(args.digest)
            current = digest_of(args.def_path, args.gds, int(reference["tile_um"]),
                                {key: name for key, (_, _, name) in reference["layers"].items()} | names)
            print(f"layout digest: {args.def_path} and {args.gds} against {args.digest}")
            problems, groups, layers = compare(reference, current, args.def_path)
            for problem in problems:
                print(problem)
            if problems:
                print(f"layout digest: FAIL, {groups} of the instance groups and {layers} of the layers differ "
                      "from the reference")
                return 1
            print(f"layout digest: PASS, {reference['instances'][0]} instances in {len(reference['groups'])} groups "
                  f"and {len(reference['layers'])} layers as in the reference")
            return 0

        before = layers_of(args.before, names)
        after = layers_of(args.after, names)
        found = layer_differences(before, after)
        for key, text in found:
            print(f"changed {layer_label(key, before, after)}: {text}")
        total = len(set(before["layers"]) | set(after["layers"]))
        labels = ", ".join(layer_label(key, before, after) for key, _ in found)
        print(f"layers: {len(found)} of {total} differ" + (f" ({labels})" if found else ""))
        return 0
    except DigestError as error:
        print(f"layout digest: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
