#!/usr/bin/env python3
"""Trace the scan chains of a placed or routed DEF and hold them to the scan targets."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import read_def, read_lef

CHAINS = 16
SCAN_FLOP = "SDFH"
LOCKUP = "DLLx"   # any drive, since placement repair may size the latch
SYNCHRONIZER = "DFFASRHQN"
REGISTERS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
# Spare cells are known by their prefix. Spare flops are plain flops outside the chains.
SPARE = "spare_"
REPEATERS = ("BUF", "INV", "CKINV", "HB")
CLOCK_GATE = "ICG"
# No scan_en net may load more than a repaired tree gives, so an unbuffered enable fails.
ENABLE_FANOUT = 64


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--chains", required=True, help="chain order written by the stitch step")
    parser.add_argument("--probes", help="write the chain lengths and flop probes for the shift simulation")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    failures = []

    def check(passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            failures.append(text)

    lefs = glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    if not lefs:
        sys.exit(f"check_scan: no cell LEF under {arguments.platform}")
    cells, _ = read_lef(lefs)
    design = read_def(arguments.def_file)
    components = design["components"]
    if not components or not design["nets"]:
        sys.exit("check_scan: the DEF has no components or nets")

    # CONNECTIVITY
    net_of = {}
    driver_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                if not pin.startswith("scan_out"):
                    driver_of.setdefault(net, (owner, pin))
                continue
            master = components.get(owner, {}).get("master", "")
            if cells.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                driver_of[net] = (owner, pin)

    def master(name):
        return components.get(name, {}).get("master", "")

    def output_pin(name):
        return next(pin for pin, item in cells[master(name)]["pins"].items() if item["direction"] == "OUTPUT")

    def source(net):
        """Trace a net back through repeaters and clock gates to a port or another driver."""
        inverted = False
        for _ in range(128):
            owner, pin = driver_of.get(net, (None, None))
            cell = master(owner)
            if owner == "PIN" or owner is None:
                return owner, pin, inverted
            if cell.startswith(CLOCK_GATE) and pin == "GCLK":
                net = net_of.get((owner, "CLK"))
            elif cell.startswith(REPEATERS):
                inverted ^= cell.startswith(("INV", "CKINV"))
                net = net_of.get((owner, "A"))
            else:
                return owner, pin, inverted
        return None, None, inverted

    def domain(name):
        owner, pin, _ = source(net_of.get((name, "CLK")))
        return pin if owner == "PIN" else f"{owner}/{pin}"

    def gate(name):
        """The clock gate whose subtree clocks a register, or the clock port where none does."""
        net = net_of.get((name, "CLK"))
        for _ in range(128):
            owner, pin = driver_of.get(net, (None, None))
            if owner == "PIN" or owner is None:
                return pin
            if master(owner).startswith(CLOCK_GATE):
                return owner
            if not master(owner).startswith(REPEATERS):
                return f"{owner}/{pin}"
            net = net_of.get((owner, "A"))
        return None

    loads_of = {}
    for (owner, pin), net in net_of.items():
        loads_of.setdefault(net, []).append((owner, pin))

    def scan_loads(net):
        """Scan inputs and scan outputs that a net reaches through repeaters, with the inversion on the way."""
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads_of.get(current, []):
                cell = master(owner)
                if owner == "PIN" and pin.startswith("scan_out"):
                    found.append((owner, pin, inverted))
                elif (cell.startswith(SCAN_FLOP) and pin == "SI") or (cell.startswith(LOCKUP) and pin == "D"):
                    found.append((owner, pin, inverted))
                elif cell.startswith(REPEATERS) and pin == "A":
                    stack.append((net_of.get((owner, output_pin(owner))), inverted ^ cell.startswith(("INV", "CKINV"))))
        return found

    # CHAINS
    chains = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        members = []
        parities = []
        inversions = 0
        end = None
        while net is not None and len(members) <= len(components):
            found = scan_loads(net)
            if len(found) != 1:
                check(False, f"chain {chain}: {'no' if not found else len(found)} scan loads after "
                             f"{members[-1] if members else port}")
                break
            owner, pin, inverted = found[0]
            inversions += inverted
            if owner == "PIN":
                end = pin
                break
            members.append(owner)
            inversions += master(owner).startswith(SCAN_FLOP)
            parities.append(inversions % 2)
            net = net_of.get((owner, "QN" if master(owner).startswith(SCAN_FLOP) else "Q"))
        chains.append({"members": members, "parities": parities, "end": end, "inverts": inversions % 2 == 1})
        check(end == f"scan_out[{chain}]", f"chain {chain}: {port} reaches {end or 'no scan output'}")

    flops = [[name for name in item["members"] if master(name).startswith(SCAN_FLOP)] for item in chains]
    lengths = [len(members) for members in flops]
    scan_flops = {name for name, item in components.items()
                  if item["master"].startswith(SCAN_FLOP) and not name.startswith(SPARE)}
    stitched = [name for members in flops for name in members]
    chained = [name for name in stitched if not name.startswith(SPARE)]
    check(len(chained) == len(set(chained)) and set(chained) == scan_flops,
          f"{len(set(chained))} of {len(scan_flops)} scan flops in the chains, {len(chained) - len(set(chained))} twice")
    check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} flops")

    # DOMAINS AND LOCKUP
    latches = [name for item in chains for name in item["members"] if master(name).startswith(LOCKUP)]
    check(len(latches) == 1, f"{len(latches)} lockup latches in the chains")
    for chain, item in enumerate(chains):
        domains = [domain(name) for name in item["members"]]
        if chain == 0:
            latch = next((index for index, name in enumerate(item["members"]) if master(name).startswith(LOCKUP)), None)
            passes = (latch is not None and latch > 0 and set(domains[:latch + 1]) == {"hclk"}
                      and set(domains[latch + 1:]) == {"clk"})
            count = latch or 0
            check(passes, f"chain 0: {count} hclk flops, then the lockup latch on hclk, then {len(domains) - count - 1} clk flops")
        else:
            check(set(domains) <= {"clk"}, f"chain {chain}: every flop on clk")

    # GATED SUBTREES
    # The stitch orders flops gate by gate, so a chain passes from one gate's subtree to another's at most once for
    # each pair of neighbours in that order.
    gates = {name: gate(name) for name in stitched}
    crossings = sum(1 for members in flops for first, second in zip(members, members[1:])
                    if gates[first] != gates[second])
    groups = len(set(gates.values()))
    check(crossings < groups, f"{crossings} hops pass between the subtrees of {groups} clock gates and ports "
                              f"(fewer than {groups})")

    # SYNCHRONIZERS
    synchronizers = {name for name, item in components.items() if item["master"].startswith(SYNCHRONIZER)}
    first_stages = set()
    for name in synchronizers:
        owner, _, _ = source(net_of.get((name, "D")))
        if owner in synchronizers:
            first_stages.add(owner)
    check(synchronizers and first_stages, f"{len(synchronizers)} synchronizer flops, {len(first_stages)} first stages found")
    ends = []
    for chain in range(CHAINS):
        owner, _, _ = source(net_of.get(("PIN", f"scan_out[{chain}]")))
        ends.append(owner)
    bad_ends = [owner for owner in ends if owner in first_stages or not master(owner).startswith(SCAN_FLOP)]
    check(not bad_ends, f"every scan output is driven by a scan flop, none by a synchronizer ({len(bad_ends)} are not)")
    check(not synchronizers & set(stitched), "no synchronizer flop in a chain")

    # UNSCANNED REGISTERS
    # Apart from the lockup latch and the synchronizers, only a spare flop may stay out of the chains, and a spare is
    # never a scan flop nor a chain member.
    in_chains = {name for item in chains for name in item["members"]}
    registers = {name for name, item in components.items() if item["master"].startswith(REGISTERS)}
    spares = {name for name in registers if name.startswith(SPARE)}
    unscanned = sorted(name for name in registers - spares - in_chains - synchronizers)
    check(not unscanned, f"{len(unscanned)} registers outside the chains, spares and synchronizers apart"
                         + (f", first {unscanned[0]} ({master(unscanned[0])})" if unscanned else ""))
    chained_spares = sorted(spares & in_chains)
    scan_spares = sorted(name for name in spares if master(name).startswith(SCAN_FLOP))
    check(not chained_spares and not scan_spares,
          f"{len(spares)} spare flops, {len(chained_spares)} in a chain, {len(scan_spares)} scan flops"
          + (f", first {(chained_spares or scan_spares)[0]}" if chained_spares or scan_spares else ""))

    # SCAN ENABLE
    enables = [(name, "SE") for name, item in components.items() if item["master"].startswith((SCAN_FLOP, CLOCK_GATE))]
    wrong = [name for name, pin in enables if source(net_of.get((name, pin)))[:3] != ("PIN", "scan_en", False)]
    check(not wrong, f"{len(enables)} SE pins of scan flops and clock gates take scan_en ({len(wrong)} do not"
                     + (f", first {wrong[0]}" if wrong else "") + ")")
    tree = [net_of.get(("PIN", "scan_en"))]
    widest = 0
    repeaters = 0
    while tree:
        net = tree.pop()
        loads = [(owner, pin) for owner, pin in loads_of.get(net, [])
                 if owner != "PIN" and pin != output_pin(owner) or owner == "PIN" and pin != "scan_en"]
        widest = max(widest, len(loads))
        for owner, pin in loads_of.get(net, []):
            if owner != "PIN" and master(owner).startswith(REPEATERS) and pin == "A":
                repeaters += 1
                tree.append(net_of.get((owner, output_pin(owner))))
    check(widest <= ENABLE_FANOUT, f"scan_en tree of {repeaters} repeaters, widest net {widest} loads (at most {ENABLE_FANOUT})")

    # CHAIN FILE
    recorded = {}
    with open(arguments.chains) as text:
        for line in text:
            words = line.split()
            if len(words) != 4:
                sys.exit(f"check_scan: unreadable line in {arguments.chains}: {line.rstrip()}")
            recorded.setdefault(int(words[0]), []).append(words[3].replace("\\", ""))
    differ = [chain for chain in range(CHAINS) if recorded.get(chain) != chains[chain]["members"]]
    check(not differ, f"the layout's chain order equals {arguments.chains}" + (f" (chains {differ} differ)" if differ else ""))

    print("      chain  flops  inverts")
    for chain, item in enumerate(chains):
        print(f"      {chain:5d}  {lengths[chain]:5d}  {'yes' if item['inverts'] else 'no'}")

    if arguments.probes and not failures:
        with open(arguments.probes, "w") as probes:
            probes.write(f"// Generated by scripts/check_scan.py from {arguments.def_file}\n")
            probes.write("task automatic set_chains();\n")
            for chain, item in enumerate(chains):
                probes.write(f"  chain_length[{chain}] = {lengths[chain]};\n")
                probes.write(f"  chain_inverts[{chain}] = 1'b{int(item['inverts'])};\n")
            probes.write("endtask\n\ntask automatic probe_flops();\n")
            # Each flop's probe carries the inversion from scan_in to its output.
            for chain, item in enumerate(chains):
                position = 0
                for name, parity in zip(item["members"], item["parities"]):
                    if master(name).startswith(SCAN_FLOP):
                        probes.write(f"  probe_flop({chain}, {position}, 1'b{parity}, dut.\\{name} .QN);\n")
                        position += 1
            probes.write("endtask\n")

    print(f"check_scan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
