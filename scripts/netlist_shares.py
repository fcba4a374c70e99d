#!/usr/bin/env python3

import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
CLOCK_PINS = ("CLK",)
OUTPUT_PINS = ("Y", "GCLK", "Q", "QN", "SUM", "CON", "SN", "H", "L")
# Spare cells are known by their prefix. Spare flops count in the gated share as they hang in the clock tree,
# because a spare flop's clock pin toggles like any other and costs the same idle power.
SPARE = "spare_"


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(expr):
    expr = expr.strip()
    if expr.startswith("\\"):
        return expr.split()[0]
    return expr.replace(" ", "")


def parse_module(text, top):
    # MODULE BODY
    text = strip_comments(text)
    modules = re.findall(r"\bmodule\s+(\\?[\w$]+)(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise ParseError("no module found")
    bodies = {name: body for name, body in modules}
    if top is None:
        if len(bodies) != 1:
            raise ParseError("several modules: name the top with --top")
        top = next(iter(bodies))
    if top not in bodies:
        raise ParseError(f"module {top} not found")
    body = bodies[top]

    # INSTANCES AND ASSIGNS
    cells = []
    aliases = {}
    statements = body.split(";")[1:]
    instance = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", re.S)
    for statement in statements:
        stripped = statement.strip()
        if not stripped:
            continue
        keyword = stripped.split()[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword.startswith(")") or keyword.startswith("#"):
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", stripped, flags=re.S)
            if not match:
                raise ParseError(f"unparsed assign: {stripped[:80]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = instance.match(stripped)
        if not match:
            raise ParseError(f"unparsed statement: {stripped[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[pin] = net_name(net) if net else ""
        cells.append((master, name, pins))
    return cells, aliases


def is_spare(name):
    return name.lstrip("\\").startswith(SPARE)


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def gated_share(cells, aliases):
    # DRIVERS OF EVERY NET
    driver = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[resolve(net, aliases)] = (master, name, pins)

    # TRACE EACH FLOP CLOCK
    flops = 0
    gated = 0
    ungated = []
    spares = 0
    spares_gated = 0
    for master, name, pins in cells:
        if not FLOP.match(master):
            continue
        clock = next((pins[p] for p in CLOCK_PINS if p in pins), None)
        if clock is None:
            raise ParseError(f"flop {name} ({master}) has no clock pin")
        flops += 1
        net = resolve(clock, aliases)
        found = False
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            source_master, _, source_pins = source
            if CLOCK_GATE.match(source_master):
                found = True
                break
            if PASS_THROUGH.match(source_master) or INVERTER.match(source_master):
                net = resolve(source_pins.get("A", ""), aliases)
                continue
            break
        if found:
            gated += 1
        else:
            ungated.append(name)
        if is_spare(name):
            spares += 1
            spares_gated += found
    return flops, gated, ungated, spares, spares_gated


def slvt_share(cells):
    counted = [(master, name) for master, name, _ in cells if not PHYSICAL.match(master)]
    slvt = [(master, name) for master, name in counted if master.endswith("_SL")]
    spares = [name for _, name in counted if is_spare(name)]
    spare_slvt = [name for _, name in slvt if is_spare(name)]
    return len(counted), len(slvt), len(spares), len(spare_slvt)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--min-gated-pct", type=float, default=92.0)
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--list-ungated", action="store_true")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            cells, aliases = parse_module(handle.read(), args.top)
        flops, gated, ungated, spare_flops, spare_flops_gated = gated_share(cells, aliases)
        total, slvt, spare_cells, spare_slvt = slvt_share(cells)
    except (OSError, ParseError) as error:
        print(f"FAIL netlist_shares: {error}")
        return 1
    if flops == 0 or total == 0:
        print("FAIL netlist_shares: no flops or no cells found")
        return 1

    gated_pct = 100.0 * gated / flops
    slvt_pct = 100.0 * slvt / total
    print(f"FIGURE flops {flops}")
    print(f"FIGURE gated_flops {gated}")
    print(f"FIGURE gated_pct {gated_pct:.2f}")
    print(f"FIGURE cells {total}")
    print(f"FIGURE slvt_cells {slvt}")
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    print(f"FIGURE spare_and_tie_cells {spare_cells}")
    print(f"FIGURE spare_and_tie_slvt_cells {spare_slvt}")
    print(f"FIGURE spare_flops {spare_flops}")
    print(f"FIGURE spare_flops_gated {spare_flops_gated}")
    if flops > spare_flops:
        print(f"FIGURE gated_pct_without_spares {100.0 * (gated - spare_flops_gated) / (flops - spare_flops):.2f}")
    if args.list_ungated:
        for name in ungated:
            print(f"ungated {name}")

    failures = 0
    if gated_pct < args.min_gated_pct:
        print(f"FAIL gated share {gated_pct:.2f}% below {args.min_gated_pct}%")
        failures += 1
    if slvt_pct > args.max_slvt_pct:
        print(f"FAIL SLVT share {slvt_pct:.2f}% above {args.max_slvt_pct}%")
        failures += 1
    print(f"{2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
