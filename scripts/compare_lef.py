#!/usr/bin/env python3
"""Compares the outline and pins of two abstract LEF views of one block.

The macro's class, origin and size, and for every pin its direction, use and the layer and rectangles of each port,
must be equal. Obstructions are not compared, as they follow the routing inside. Exit 0 if equal, 1 if not, 2 if a
file cannot be read.
"""

import argparse
import sys
from pathlib import Path


class LefError(Exception):
    pass


def read_macro(path):
    try:
        words = Path(path).read_text().replace(";", " ; ").split()
    except OSError as error:
        raise LefError(f"{path}: {error}")
    macros = {}
    index = 0
    while index < len(words):
        if words[index] != "MACRO":
            index += 1
            continue
        name = words[index + 1]
        macro = {"pins": {}}
        index += 2
        while index < len(words) and not (words[index] == "END" and words[index + 1] == name):
            word = words[index]
            if word in ("CLASS", "ORIGIN", "SIZE"):
                end = words.index(";", index)
                macro[word] = " ".join(words[index + 1:end])
                index = end + 1
            elif word == "PIN":
                pin_name = words[index + 1]
                pin = {"ports": []}
                index += 2
                layer = None
                while not (words[index] == "END" and words[index + 1] == pin_name):
                    word = words[index]
                    if word in ("DIRECTION", "USE"):
                        pin[word] = words[index + 1]
                        index += 3
                    elif word == "LAYER":
                        layer = words[index + 1]
                        index += 3
                    elif word == "RECT":
                        end = words.index(";", index)
                        pin["ports"].append((layer, tuple(float(value) for value in words[index + 1:end])))
                        index = end + 1
                    else:
                        index += 1
                pin["ports"].sort()
                macro["pins"][pin_name] = pin
                index += 2
            elif word == "OBS":
                while words[index] != "END":
                    index += 1
                index += 1
            else:
                index += 1
        if index >= len(words):
            raise LefError(f"{path}: macro {name} has no END")
        macros[name] = macro
        index += 2
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    return macros.popitem()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="abstract LEF whose outline and pins are kept")
    parser.add_argument("candidate", help="abstract LEF to hold to them")
    args = parser.parse_args()
    try:
        reference_name, reference = read_macro(args.reference)
        candidate_name, candidate = read_macro(args.candidate)
    except (LefError, ValueError, IndexError) as error:
        print(f"compare lef: ERROR {error}")
        return 2

    faults = []
    if reference_name != candidate_name:
        faults.append(f"macro {candidate_name}, expected {reference_name}")
    for key in ("CLASS", "ORIGIN", "SIZE"):
        if reference.get(key) != candidate.get(key):
            faults.append(f"{key} {candidate.get(key)}, expected {reference.get(key)}")
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            faults.append(f"pin {name} is missing")
        elif name not in reference["pins"]:
            faults.append(f"pin {name} is new")
        elif reference["pins"][name] != candidate["pins"][name]:
            faults.append(f"pin {name}: {candidate['pins'][name]}, expected {reference['pins'][name]}")
    print(f"compare lef: {candidate_name}, SIZE {candidate.get('SIZE')}, {len(candidate['pins'])} pins, "
          f"against {len(reference['pins'])} in {args.reference}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"compare lef: {'FAIL' if faults else 'PASS'}, {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
