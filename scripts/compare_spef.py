#!/usr/bin/env python3
# Compares the parasitics of every net between two SPEF files: total capacitance, resistance and coupling partners.

import argparse
import sys
from collections import defaultdict
from pathlib import Path


class InputError(Exception):
    pass


def read_spef(path):
    names = {}
    pins = {}
    nets = {}
    units = {"*C_UNIT": ["1", "PF"], "*R_UNIT": ["1", "OHM"]}
    seen = set()
    section = None
    key = None
    net = None
    with path.open() as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            head = fields[0]
            if head in units:
                if fields[1:] != units[head]:
                    raise InputError(f"{path}:{number}: expected {head} {' '.join(units[head])}")
                seen.add(head)
            if head in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*D_NET":
                if len(fields) != 3:
                    raise InputError(f"{path}:{number}: expected *D_NET name total")
                key = fields[1]
                net = {"total": float(fields[2]), "resistance": 0.0, "partners": defaultdict(float)}
                nets[names.get(key, key)] = net
                section = None
            elif head == "*END":
                net = None
                section = None
            elif section == "*NAME_MAP" and head.startswith("*") and len(fields) == 2:
                names[head] = fields[1]
            elif section == "*CAP" and net is not None and len(fields) == 3:
                continue
            elif section == "*CAP" and net is not None and len(fields) == 4:
                # A coupling entry names this net's node and the other's, in either order.
                other = fields[2] if fields[1].split(":")[0] == key else fields[1]
                net["partners"][other] += float(fields[3])
            elif section == "*CONN" and net is not None and head in ("*I", "*P") and len(fields) >= 3:
                pins[fields[1]] = key
            elif section == "*RES" and net is not None and len(fields) == 4:
                net["resistance"] += float(fields[3])
            elif section == "*PORTS" or head.startswith("*") and section is None:
                continue
            else:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if seen != set(units):
        raise InputError(f"{path}: no {' or '.join(sorted(set(units) - seen))}")
    if not nets:
        raise InputError(f"{path}: no *D_NET")

    # A partner node is a pin of the other net or one of its internal nodes.
    for net in nets.values():
        partners = defaultdict(float)
        for node, farads in net["partners"].items():
            other = pins.get(node, node.split(":")[0])
            partners[names.get(other, other)] += farads
        net["partners"] = partners
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--nets", type=Path, help="file of net names to report whether they changed or not")
    parser.add_argument("--mark", type=Path, help="file of net names to mark among the coupling partners")
    parser.add_argument("--min-ff", type=float, default=0.1, help="report other nets that changed by this much")
    args = parser.parse_args()
    try:
        old = read_spef(args.old)
        new = read_spef(args.new)
        listed = args.nets.read_text().split() if args.nets else []
        marked = set(args.mark.read_text().split()) if args.mark else set()
    except (OSError, InputError, ValueError) as error:
        print(f"compare_spef: {error}", file=sys.stderr)
        return 2

    missing = [name for name in listed if name not in old or name not in new]
    if missing:
        print(f"compare_spef: not in both files: {' '.join(missing)}", file=sys.stderr)
        return 2
    common = sorted(set(old) & set(new))
    changed = [name for name in common
               if abs(new[name]["total"] - old[name]["total"]) > 1e-9 or new[name]["partners"] != old[name]["partners"]]
    print(f"nets: {len(old)} old, {len(new)} new, {len(set(new) - set(old))} added, {len(set(old) - set(new))} removed, "
          f"{len(changed)} changed, {len([name for name in changed if name in marked])} of them marked")

    large = [name for name in changed if name not in marked and name not in listed
             and abs(new[name]["total"] - old[name]["total"]) * 1e3 >= args.min_ff]
    print("net old_fF new_fF delta_fF old_ohm new_ohm partner old_fF new_fF")
    for name in list(dict.fromkeys(listed)) + sorted(large, key=lambda name: old[name]["total"] - new[name]["total"]):
        before, after = old[name], new[name]
        partners = set(before["partners"]) | set(after["partners"])
        moved = max(partners, key=lambda other: abs(after["partners"].get(other, 0) - before["partners"].get(other, 0)),
                    default=None)
        text = "-"
        if moved is not None and after["partners"].get(moved, 0) != before["partners"].get(moved, 0):
            text = (f"{moved}{' (marked)' if moved in marked else ''} {before['partners'].get(moved, 0) * 1e3:.4f} "
                    f"{after['partners'].get(moved, 0) * 1e3:.4f}")
        print(f"{name} {before['total'] * 1e3:.4f} {after['total'] * 1e3:.4f} "
              f"{(after['total'] - before['total']) * 1e3:+.4f} {before['resistance']:.1f} {after['resistance']:.1f} {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
