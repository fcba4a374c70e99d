#!/usr/bin/env python3
"""Netlist ECO: the fan-in cones of chosen registers, taken from one flat netlist into another.

The base netlist keeps every cell but those that only fed the chosen registers' data inputs. The donor netlist
gives the new cones, from the registers' data pins back to registers, macros, clock gates, tie cells and ports,
which are found in the base by name. A chosen register that the base lacks is added with the donor's name and
cell. Cone cells and nets take the prefix eco_, so no name of the base is reused.

Both netlists are flat, one module, one pin a line, as synthesis writes them. The result is checked only for
what this script can see (every name resolved, no net driven twice); equivalence with the RTL is proved after
layout.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

# Output pins of the kit's cells and the SRAMs (rd_out).
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
STOPS = ("DFF", "SDF", "ICG", "TIEHI", "TIELO", "fakeram", "DLL", "DHL")

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+)\s*\(\n(.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def is_output(pin):
    return pin in OUTPUTS or pin.startswith("rd_out")


def is_stop(cell):
    return any(key in cell for key in STOPS)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        first = INSTANCE.search(text)
        if not first:
            sys.exit(f"netlist_splice: no cells in {path}")
        self.head = text[:first.start()]
        self.cells = {}
        self.order = []
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            pins = {}
            for line in body.split("\n"):
                found = PIN.match(line)
                if not found:
                    sys.exit(f"netlist_splice: unread pin line in {name} of {path}: {line!r}")
                pins[found.group(1)] = found.group(2).strip()
            self.cells[name] = (cell, pins)
            self.order.append(name)
        rest = text[match.end():].strip()
        if rest != "endmodule":
            sys.exit(f"netlist_splice: unread text after the last cell of {path}: {rest[:80]!r}")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if is_output(pin):
                    if net in self.driver:
                        sys.exit(f"netlist_splice: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+);", self.head, re.M))


def port_net(net, ports):
    return net.split("[")[0] in ports


def cone(netlist, nets):
    """Cells between the nets and the registers, macros, gates, ties and ports behind them; and those leaves."""
    cells, leaves = set(), set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        source = netlist.driver.get(net)
        if source is None:
            if not port_net(net, netlist.ports):
                sys.exit(f"netlist_splice: {net} has no driver and is no port")
            leaves.add(net)
            continue
        name, _ = source
        cell, pins = netlist.cells[name]
        if is_stop(cell):
            leaves.add(net)
            continue
        if name in cells:
            continue
        cells.add(name)
        stack.extend(net for pin, net in pins.items() if not is_output(pin) and net)
    return cells, leaves


def register_key(name):
    """A register's RTL name: synthesis adds a suffix by the kind of flop that it inferred ($_DFFE_PP_)."""
    return name.split("$")[0]


def fresh(name):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\")).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="the netlist that the layout is made from")
    parser.add_argument("--donor", required=True, help="the synthesis of the new RTL")
    parser.add_argument("--registers", required=True,
                        help="a file of name starts, one a line, of the donor's registers whose data cones are taken")
    parser.add_argument("--expect", type=int, required=True, help="how many registers it must match")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    donor = Netlist(args.donor)
    if base.ports != donor.ports:
        sys.exit("netlist_splice: the two netlists have different ports")
    starts = [line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    base_registers = {register_key(name): name for name, (cell, _) in base.cells.items() if "DFF" in cell}
    chosen = [name for name in donor.order
              if name.lstrip("\\").startswith(tuple(starts)) and "DFF" in donor.cells[name][0]]
    if len(chosen) != args.expect:
        sys.exit(f"netlist_splice: {len(chosen)} registers of the donor match {args.registers}, not {args.expect}")
    in_base = {name: base_registers[register_key(name)] for name in chosen if register_key(name) in base_registers}
    added = [name for name in chosen if name not in in_base]

    # The donor's cones, and the base cells that fed only the chosen registers' data pins.
    new_cells, leaves = cone(donor, [donor.cells[name][1]["D"] for name in chosen])
    old_cells, _ = cone(base, [base.cells[in_base[name]][1]["D"] for name in in_base])

    # Donor nets in base terms: leaves by the name of their driver, cone nets renamed.
    net_map = {}
    for net in leaves:
        source = donor.driver.get(net)
        if source is None:
            net_map[net] = net
            continue
        name, pin = source
        if name in added:
            net_map[net] = fresh(net)
            continue
        if name not in base.cells and register_key(name) in base_registers:
            name = base_registers[register_key(name)]
        if name not in base.cells:
            sys.exit(f"netlist_splice: the cone reads {name}, which the base lacks")
        if not is_stop(base.cells[name][0]):
            sys.exit(f"netlist_splice: {name} is no register, macro, gate or tie cell in the base")
        base_net = base.cells[name][1].get(pin)
        if not base_net:
            sys.exit(f"netlist_splice: {name}/{pin} is open in the base")
        net_map[net] = base_net
    for name in new_cells | set(added):
        for pin, net in donor.cells[name][1].items():
            if net and net not in net_map:
                if donor.driver.get(net, (None,))[0] in new_cells | set(added):
                    net_map[net] = fresh(net)
                else:
                    # an input that is no cone net and no leaf: a clock of an added register
                    source = donor.driver.get(net)
                    if source is None:
                        net_map[net] = net
                    else:
                        driver_name, driver_pin = source
                        if driver_name not in base.cells and register_key(driver_name) in base_registers:
                            driver_name = base_registers[register_key(driver_name)]
                        if driver_name not in base.cells:
                            sys.exit(f"netlist_splice: {name}/{pin} is driven by {driver_name}, which the base lacks")
                        net_map[net] = base.cells[driver_name][1][driver_pin]

    # Rewire: each chosen base register takes its new data net; old cells whose outputs no longer load anything go.
    cells = {name: (cell, dict(pins)) for name, (cell, pins) in base.cells.items()}
    for name, base_name in in_base.items():
        cells[base_name][1]["D"] = net_map[donor.cells[name][1]["D"]]
    loads = Counter()
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if net and not is_output(pin):
                loads[net] += 1
    removed = set()
    # nets that the new cells read count as loads too
    for name in new_cells | set(added):
        for pin, net in donor.cells[name][1].items():
            if net and not is_output(pin):
                loads[net_map[net]] += 1
    changed = True
    while changed:
        changed = False
        for name in old_cells - removed:
            cell, pins = cells[name]
            outputs = [net for pin, net in pins.items() if is_output(pin) and net]
            if all(loads[net] == 0 and not port_net(net, base.ports) for net in outputs):
                removed.add(name)
                changed = True
                for pin, net in pins.items():
                    if net and not is_output(pin):
                        loads[net] -= 1

    # Write the base's head with the new wires, its cells less the removed ones, then the new cells.
    wires = sorted({net for net in net_map.values() if net.startswith("eco_")})
    out = [base.head.rstrip("\n")]
    out += [f"  wire {net};" for net in wires]
    for name in base.order:
        if name in removed:
            continue
        cell, pins = cells[name]
        body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        out.append(f"  {cell} {name} (\n{body}\n  );")
    for name in donor.order:
        if name not in new_cells and name not in added:
            continue
        cell, pins = donor.cells[name]
        body = ",\n".join(f"    .{pin}({net_map[net] if net else ''})" for pin, net in pins.items())
        new_name = name if name in added else fresh(name)
        if new_name in cells and name not in added:
            sys.exit(f"netlist_splice: {new_name} is already a base cell")
        out.append(f"  {cell} {new_name} (\n{body}\n  );")
    out.append("endmodule\n")
    with open(args.out, "w") as handle:
        handle.write(f"/* generated by scripts/netlist_splice.py from {args.base} and {args.donor} */\n")
        handle.write("\n".join(out))

    with open(args.report, "w") as handle:
        handle.write(f"registers {len(chosen)} ({len(added)} added)\n")
        handle.write(f"cone cells taken {len(new_cells)}\n")
        handle.write(f"base cone cells {len(old_cells)}, removed {len(removed)}\n")
        handle.write(f"leaves {len(leaves)}\n")
        handle.write(f"cells {len(base.cells) - len(removed) + len(new_cells) + len(added)} "
                     f"(base {len(base.cells)})\n")
        for name in sorted(added):
            handle.write(f"added {name}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
