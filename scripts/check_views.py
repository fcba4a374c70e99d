#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
SIGNAL_LAYERS = {"M5", "M6"}
SUPPLY_LAYER = "M9"
EDGE_TOLERANCE = 0.001


class ParseError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")


def base_name(port):
    match = BIT.match(port)
    return match.group(1) if match else port


def number(text, where):
    if not re.fullmatch(NUMBER, text):
        raise ParseError(f"{where}: '{text}' is not a number")
    return float(text)


# LAYOUT SESSION
def parse_layout(path, corner, mode):
    report = {"lef_pins": {}, "ports": {}, "masters": {}, "unannotated": {}, "clocks": {}, "found": {}}
    ended = False
    for number_, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number_}"
        if not line.strip():
            continue
        key, _, value = line.partition(": ")
        fields = value.split()
        if line.startswith("Found "):
            match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line)
            if not match:
                raise ParseError(f"{where}: line not understood: {line}")
            report["found"][match.group(2)] = int(match.group(1))
        elif re.fullmatch(r" \S+", line):
            continue
        elif key in ("corner", "mode", "lef class", "lef obstructions"):
            report[key] = value
        elif key == "lef size" and len(fields) == 2:
            report["size"] = (number(fields[0], where), number(fields[1], where))
        elif key == "lef pin" and len(fields) == 8:
            name, direction, use, layer = fields[:4]
            box = tuple(number(field, where) for field in fields[4:])
            pin = report["lef_pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
            pin["shapes"].append((layer, box))
        elif key == "netlist port" and len(fields) == 3 and fields[2].isdigit():
            report["ports"][fields[0]] = {"direction": fields[1], "loads": int(fields[2])}
        elif key == "netlist master" and len(fields) == 3 and fields[2].isdigit():
            report["masters"][fields[0]] = (fields[1], int(fields[2]))
        elif key == "unannotated driver" and len(fields) == 2 and fields[1].isdigit():
            report["unannotated"][fields[0]] = int(fields[1])
        elif key == "clock" and len(fields) == 3:
            report["clocks"][fields[0]] = (number(fields[1], where), number(fields[2], where))
        elif key in ("worst setup slack", "worst hold slack") and len(fields) == 1:
            report[key] = number(fields[0], where)
        elif line == "end":
            ended = True
        else:
            raise ParseError(f"{where}: line not understood: {line}")
    if not ended:
        raise ParseError(f"{path}: no end line, the session stopped early")
    if report.get("corner") != corner or report.get("mode") != mode:
        raise ParseError(f"{path}: corner {report.get('corner')} and mode {report.get('mode')}, "
                         f"expected {corner} and {mode}")
    for needed in ("size", "lef class", "lef obstructions", "worst setup slack", "worst hold slack"):
        if needed not in report:
            raise ParseError(f"{path}: no {needed} line")
    if not report["lef_pins"] or not report["ports"] or not report["clocks"]:
        raise ParseError(f"{path}: LEF pins, netlist ports or clocks missing")
    if set(report["found"]) != {"unannotated", "partially unannotated"}:
        raise ParseError(f"{path}: parasitic annotation section missing")
    return report


# MODEL SESSIONS
def parse_model(path, corner, mode, step):
    report = {"figures": {}, "groups": [], "setup_lines": []}
    ended = False
    group = None
    for number_, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number_}"
        stripped = line.strip()
        if not stripped:
            continue
        key, _, value = line.partition(": ")
        fields = value.split()
        if key in ("corner", "mode", "step") and len(fields) == 1:
            report[key] = value
        elif key == "boundary constraints":
            match = re.fullmatch(r"(\d+) kept, (\d+) left out", value)
            if not match:
                raise ParseError(f"{where}: line not understood: {line}")
            report["kept"] = int(match.group(1))
        elif key == "figure" and len(fields) == 7 and fields[3] == "late" and fields[5] == "early":
            port, direction, clock = fields[:3]
            late = None if fields[4] == "none" else number(fields[4], where)
            early = None if fields[6] == "none" else number(fields[6], where)
            if (port, clock) in report["figures"]:
                raise ParseError(f"{where}: a second figure of {port} on {clock}")
            report["figures"][(port, clock)] = {"direction": direction, "clock": clock, "late": late, "early": early}
        elif re.fullmatch(r"(min|max)_delay/(hold|setup) group .+", stripped):
            group = stripped
        elif group and (re.fullmatch(r"Required\s+Actual", stripped) or re.fullmatch(r"Endpoint\s+Delay\s+Delay\s+Slack",
                                                                                      stripped)
                        or re.fullmatch(r"-+", stripped)):
            continue
        elif group and re.fullmatch(rf"\S+ \(\S+\)\s+{NUMBER}\s+{NUMBER}\s+({NUMBER}) \((MET|VIOLATED)\)", stripped):
            match = re.fullmatch(rf"(\S+) \(\S+\)\s+{NUMBER}\s+{NUMBER}\s+({NUMBER}) \((MET|VIOLATED)\)", stripped)
            report["groups"].append((group, match.group(1), float(match.group(2)), match.group(3)))
        elif line == "end":
            ended = True
        elif step == "apply" and group is None:
            report["setup_lines"].append(stripped)
        else:
            raise ParseError(f"{where}: line not understood: {line}")
    if not ended:
        raise ParseError(f"{path}: no end line, the session stopped early")
    if (report.get("corner"), report.get("mode"), report.get("step")) != (corner, mode, step):
        raise ParseError(f"{path}: not the {step} report of {corner} {mode}")
    if "kept" not in report:
        raise ParseError(f"{path}: no boundary constraints line")
    if step == "figures" and not report["figures"]:
        raise ParseError(f"{path}: no port figures")
    if step == "apply" and not report["groups"]:
        raise ParseError(f"{path}: no path groups, the constraints timed nothing")
    return report


# LIBERTY
def liberty_groups(text, keyword):
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")\s]*)"?\s*\)\s*\{{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        if depth:
            raise ParseError(f"{keyword} {match.group(1)}: unbalanced braces")
        yield match.group(1), text[match.end():position - 1]


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = dict(liberty_groups(text, "cell"))
    if "matlock_nce" not in cells:
        raise ParseError(f"{path}: no cell matlock_nce")
    pins = {}
    for name, body in liberty_groups(cells["matlock_nce"], "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", body)
        if not direction:
            raise ParseError(f"{path}: pin {name} has no direction")
        arcs = set()
        for _, timing in liberty_groups(body, "timing"):
            related = re.search(r'\brelated_pin\s*:\s*"?(\w+)"?\s*;', timing)
            kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", timing)
            arcs.add((related.group(1) if related else None, kind.group(1) if kind else "combinational"))
        pins[name] = {"direction": direction.group(1), "clock": bool(re.search(r"\bclock\s*:\s*true\s*;", body)),
                      "arcs": arcs}
    periods = {}
    for name, body in liberty_groups(cells["matlock_nce"], "pin"):
        for _, timing in liberty_groups(body, "timing"):
            if re.search(r"\btiming_type\s*:\s*minimum_period\s*;", timing):
                values = re.findall(rf'values\s*\(\s*"({NUMBER})"\s*\)', timing)
                if not values:
                    raise ParseError(f"{path}: minimum_period of {name} has no value")
                periods[name] = max(float(value) for value in values)
    return pins, periods


# CONSTRAINTS
def held_ports(path):
    """Ports that a mode's constraints hold by case analysis."""
    text = " ".join(line.rstrip("\\") for line in read_lines(path))
    return set(re.findall(r"set_case_analysis [01] \[get_ports \{(\S+)\}\]", text))


def hold_false_ports(path):
    text = " ".join(line.rstrip("\\") for line in read_lines(path))
    ports = set()
    for match in re.finditer(r"set_false_path -hold\s+-from \[get_ports \{(\S+)\}\](\s+-to|\s+-through)?", text):
        if not match.group(2):
            ports.add(match.group(1))
    return ports


# BUDGETS
def budgets(limits, mode):
    clocks = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if mode in clock.get("modes", []):
            for name in clock["name"]:
                clocks[name] = {"period": 1000.0 * clock["period_ns"], "hold_uncertainty": 1000.0 * clock["uncertainty_ns"][0],
                                "setup_uncertainty": 1000.0 * clock["uncertainty_ns"][1]}
    entries = [entry for entry in limits.get("timing", {}).get("port", []) if mode in entry.get("modes", [])]
    return clocks, entries


def port_budget(entries, port, direction, period):
    for entry in entries:
        if not any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base_name(port), pattern)
                   for pattern in entry["name"]):
            continue
        key = "input" if direction == "input" else "output"
        if f"{key}_ns" in entry:
            low, high = entry[f"{key}_ns"]
            return 1000.0 * low, 1000.0 * high
        if f"{key}_pct" in entry:
            low, high = entry[f"{key}_pct"]
            return period * low / 100.0, period * high / 100.0
    return None


# GDS
def check_gds(path, size, pin_names, macros):
    import klayout.db as db
    if not Path(path).is_file():
        raise ParseError(f"{path}: no such file")
    layout = db.Layout()
    layout.read(str(path))
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["matlock_nce"]:
        problems.append(f"{len(tops)} top cells ({', '.join(tops[:3])}), expected matlock_nce alone")
        return problems, {}
    top = layout.top_cells()[0]
    box = top.dbbox()
    if abs(box.width() - size[0]) > EDGE_TOLERANCE or abs(box.height() - size[1]) > EDGE_TOLERANCE:
        problems.append(f"outline {box.width():.3f} x {box.height():.3f} um, the LEF gives {size[0]} x {size[1]}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in macros]
    if unexpected:
        problems.append(f"empty cells that are not SRAM abstracts: {', '.join(unexpected[:5])}")
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    missing = sorted(set(pin_names) - labels)
    if missing:
        problems.append(f"{len(missing)} pins without a label, such as {', '.join(missing[:5])}")
    return problems, {"cells": layout.cells(), "empty": empty, "labels": len(labels)}


def port_ranges(names):
    bits = {}
    for name in names:
        match = BIT.match(name)
        bits.setdefault(match.group(1) if match else name, []).append(int(match.group(2)) if match else None)
    parts = []
    for base, indices in sorted(bits.items()):
        if None in indices:
            parts.append(base)
            continue
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            parts.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if index is not None:
                start = previous = index
    return ", ".join(parts) if parts else "none"


def pin_side(box, size):
    x0, y0, x1, y1 = box
    if x0 <= EDGE_TOLERANCE:
        return "west"
    if abs(x1 - size[0]) <= EDGE_TOLERANCE:
        return "east"
    if abs(y1 - size[1]) <= EDGE_TOLERANCE:
        return "north"
    if y0 <= EDGE_TOLERANCE:
        return "south"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--reports", required=True, help="folder of the read-back sessions' reports")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--budget-mode", default="func")
    parser.add_argument("--held-mode", default="shift",
                        help="mode whose budgets judge the ports that the budget mode holds by case analysis")
    parser.add_argument("--gds", help="GDS to read, by default the views' own")
    parser.add_argument("--skip-gds", action="store_true", help="for the checker's own cases only")
    args = parser.parse_args()

    views = Path(args.views)
    reports = Path(args.reports)
    checks = []

    def check(passed, message):
        checks.append(passed)
        if not passed:
            print(f"FAIL {message}")

    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        layouts = {(corner, mode): parse_layout(reports / f"layout_{corner}_{mode}.txt", corner, mode)
                   for corner in args.corners for mode in args.modes}
        applied = {(corner, mode): parse_model(reports / f"apply_{corner}_{mode}.txt", corner, mode, "apply")
                   for corner in args.corners for mode in args.modes}
        figures = {corner: parse_model(reports / f"figures_{corner}.txt", corner, args.budget_mode, "figures")
                   for corner in args.corners}
        models = {corner: parse_liberty(views / f"matlock_nce_{corner}.lib") for corner in args.corners}
        hold_free = hold_false_ports(views / f"matlock_nce_{args.budget_mode}.sdc")
        clocks, entries = budgets(limits, args.budget_mode)
        held = held_ports(views / f"matlock_nce_{args.budget_mode}.sdc")
        held_clocks, held_entries = budgets(limits, args.held_mode)
    except (ParseError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        print(f"FAIL check_views: {error}")
        print("0 passed, 1 failed")
        return 1

    first = layouts[(args.corners[0], args.modes[0])]
    ports = first["ports"]
    lef_pins = first["lef_pins"]
    size = first["size"]

    # ABSTRACT AGAINST NETLIST
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    supply_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    check(first["lef class"] == "BLOCK", f"LEF class {first['lef class']}, expected BLOCK")
    check(set(signal_pins) == set(ports),
          f"LEF signal pins and netlist ports differ: {sorted(set(signal_pins) ^ set(ports))[:6]}")
    wrong_direction = [name for name in set(signal_pins) & set(ports)
                       if signal_pins[name]["direction"] != ports[name]["direction"]]
    check(not wrong_direction, f"LEF and netlist directions differ on {wrong_direction[:6]}")
    sides = {}
    for name, pin in signal_pins.items():
        layers = {layer for layer, _ in pin["shapes"]}
        side = pin_side(pin["shapes"][0][1], size)
        check(len(pin["shapes"]) == 1 and layers <= SIGNAL_LAYERS and side is not None,
              f"pin {name}: {len(pin['shapes'])} shapes on {sorted(layers)}, side {side}")
        entry = sides.setdefault((side, pin["shapes"][0][0]), {"pins": 0, "low": None, "high": None})
        along = pin["shapes"][0][1][1] if side in ("west", "east") else pin["shapes"][0][1][0]
        entry["pins"] += 1
        entry["low"] = along if entry["low"] is None else min(entry["low"], along)
        entry["high"] = along if entry["high"] is None else max(entry["high"], along)
    check({pin["use"] for pin in supply_pins.values()} == {"POWER", "GROUND"},
          f"supply pins {sorted(supply_pins)}, expected one power and one ground pin")
    for name, pin in supply_pins.items():
        layers = {layer for layer, _ in pin["shapes"]}
        check(layers == {SUPPLY_LAYER}, f"supply pin {name} on {sorted(layers)}, expected {SUPPLY_LAYER}")
    obstructed = set(first["lef obstructions"].split())
    check({f"M{index}" for index in range(1, 8)} <= obstructed,
          f"LEF obstructions on {sorted(obstructed)} leave signal layers open")

    print(f"outline {size[0]:.3f} x {size[1]:.3f} um, {len(signal_pins)} signal pins, "
          f"{len(ports)} netlist ports")
    print(f"{'side':<6} {'layer':<6} {'pins':>5} {'from um':>9} {'to um':>9}")
    for (side, layer), entry in sorted(sides.items(), key=lambda item: str(item[0])):
        print(f"{str(side):<6} {layer:<6} {entry['pins']:>5} {entry['low']:>9.3f} {entry['high']:>9.3f}")
    for name, pin in sorted(supply_pins.items()):
        print(f"{name:<6} {SUPPLY_LAYER:<6} {len(pin['shapes']):>5} straps, "
              f"{min(box[2] - box[0] for _, box in pin['shapes']):.3f} um wide")

    # NETLIST AND PARASITICS
    macros = sorted(name for name, (kind, _) in first["masters"].items() if kind == "block")
    cells = sum(count for kind, count in first["masters"].values() if kind != "block")
    print(f"netlist: {cells} cells, {sum(first['masters'][name][1] for name in macros)} macros ({', '.join(macros)})")
    for (corner, mode), layout in layouts.items():
        check(layout["ports"] == ports and layout["lef_pins"] == lef_pins,
              f"{corner} {mode}: the layout session read other ports or pins")
        loaded = [name for name, loads in layout["unannotated"].items() if loads > 0]
        check(layout["found"]["partially unannotated"] == 0 and not loaded
              and layout["found"]["unannotated"] == len(layout["unannotated"]),
              f"{corner} {mode}: {len(loaded)} loaded drivers without parasitics, "
              f"{layout['found']['partially unannotated']} partly annotated")
        arrivals = ", ".join(f"{name} {arrival:.1f} ps" for name, (_, arrival) in sorted(layout["clocks"].items()))
        print(f"netlist with SPEF, {corner} {mode}: worst setup slack {layout['worst setup slack']:.2f} ps, "
              f"worst hold slack {layout['worst hold slack']:.2f} ps, mean clock arrival {arrivals}")

    # LIBERTY ARCS
    clock_ports = sorted(name for name in ports if name in layouts[(args.corners[0], args.budget_mode)]["clocks"])
    unread = sorted(name for name, port in ports.items() if port["direction"] == "INPUT" and port["loads"] == 0
                    and name not in clock_ports)
    for corner, (pins, periods) in models.items():
        check(set(pins) == set(ports), f"{corner} model: pins differ from the netlist ports: "
                                       f"{sorted(set(pins) ^ set(ports))[:6]}")
        missing = []
        for name, port in sorted(ports.items()):
            pin = pins.get(name)
            if pin is None:
                continue
            kinds = {kind for _, kind in pin["arcs"]}
            if pin["direction"] != port["direction"].lower():
                missing.append(f"{name} ({pin['direction']})")
            elif name in clock_ports:
                if not pin["clock"]:
                    missing.append(f"{name} (not a clock)")
            elif name in unread:
                if pin["arcs"]:
                    missing.append(f"{name} (unread, yet has arcs)")
            elif port["direction"] == "INPUT":
                if "setup_rising" not in kinds or ("hold_rising" not in kinds and name not in hold_free):
                    missing.append(name)
            elif "rising_edge" not in kinds:
                missing.append(name)
        check(not missing, f"{corner} model: {len(missing)} ports without their arcs, such as {', '.join(missing[:6])}")
        for clock in clock_ports:
            period = clocks.get(clock, {}).get("period")
            check(clock in periods and period is not None and periods[clock] <= period,
                  f"{corner} model: minimum period of {clock} is {periods.get(clock)} ps, "
                  f"the clock's period is {period} ps")
            if clock in periods:
                print(f"{corner} model: {clock} minimum period {periods[clock]:.2f} ps")
    print(f"unread inputs without arcs: {port_ranges(unread)}")

    # APPLIED CONSTRAINTS
    for (corner, mode), report in applied.items():
        check(not report["setup_lines"], f"{corner} {mode}: the constraints check reported "
                                         f"{'; '.join(report['setup_lines'][:3])}")
        violated = [row for row in report["groups"] if row[3] == "VIOLATED"]
        check(not violated, f"{corner} {mode}: {len(violated)} path groups violated at the boundary, "
                            f"such as {violated[:1]}")
        worst = min(row[2] for row in report["groups"])
        print(f"model with the {mode} constraints, {corner}: {len(report['groups'])} path groups, "
              f"worst slack {worst:.2f} ps")

    # PORT BUDGETS
    # A port that the budget mode holds by case analysis, such as scan_en, switches only between shift and capture
    # cycles, so its arcs are judged against the budgets and clocks of the scan shift mode.
    for corner in args.corners:
        report = figures[corner]
        arrival = {name: value for name, (_, value) in layouts[(corner, args.budget_mode)]["clocks"].items()}
        held_layout = layouts.get((corner, args.held_mode))
        held_arrival = {} if held_layout is None else \
            {name: value for name, (_, value) in held_layout["clocks"].items()}
        figured = {port for port, _ in report["figures"]}
        check(figured | set(clock_ports) == set(ports),
              f"{corner}: figures for {len(figured)} ports, {len(ports) - len(clock_ports)} expected")
        rows = {}
        for (port, _), figure in sorted(report["figures"].items()):
            mode = args.held_mode if port in held else args.budget_mode
            mode_clocks, mode_entries, mode_arrival = (held_clocks, held_entries, held_arrival) if port in held \
                else (clocks, entries, arrival)
            clock = mode_clocks.get(figure["clock"])
            if clock is None or figure["clock"] not in mode_arrival:
                check(False, f"{corner}: {port} is timed on {figure['clock']}, which has no period or arrival in "
                             f"{mode} mode")
                continue
            if port in unread:
                check(figure["late"] is None and figure["early"] is None, f"{corner}: unread {port} has a path")
                continue
            budget = port_budget(mode_entries, port, figure["direction"], clock["period"])
            if budget is None:
                check(False, f"{corner}: no budget for {port} in the limits")
                continue
            if figure["late"] is None:
                check(False, f"{corner}: {port} has no path to or from {figure['clock']}")
                continue
            latency = mode_arrival[figure["clock"]]
            low, high = budget
            if figure["direction"] == "input":
                allowed = clock["period"] - clock["setup_uncertainty"] - high - latency
                late_margin = allowed - figure["late"]
                early_margin = None if figure["early"] is None else \
                    latency + low - clock["hold_uncertainty"] - figure["early"]
            else:
                allowed = clock["period"] + latency - clock["setup_uncertainty"] - high
                late_margin = allowed - figure["late"]
                early_margin = None if figure["early"] is None else \
                    figure["early"] - latency - clock["hold_uncertainty"] + low
            group = (base_name(port), figure["direction"], figure["clock"], high, mode)
            row = rows.setdefault(group, {"ports": 0, "figure": None, "allowed": allowed, "late": None,
                                          "early": None})
            row["ports"] += 1
            if row["late"] is None or late_margin < row["late"]:
                row["late"] = late_margin
                row["figure"] = figure["late"]
            if early_margin is not None and (row["early"] is None or early_margin < row["early"]):
                row["early"] = early_margin

        print()
        arrivals = ", ".join(f"{name} {value:.1f} ps" for name, value in sorted(arrival.items()))
        print(f"Port budgets, {corner} model, {args.budget_mode} mode (mean clock arrival {arrivals})")
        print(f"{'port':<12} {'dir':<4} {'clock':<5} {'ports':>5} {'budget':>7} {'setup/out':>9} {'allowed':>8} "
              f"{'margin':>8} {'hold margin':>11}")
        for (name, direction, clock, high, mode), row in sorted(rows.items()):
            early = "-" if row["early"] is None else f"{row['early']:.1f}"
            held_note = "" if mode == args.budget_mode else f"  ({mode} mode)"
            print(f"{name:<12} {direction[:3]:<4} {clock:<5} {row['ports']:>5} {high:>7.1f} {row['figure']:>9.1f} "
                  f"{row['allowed']:>8.1f} {row['late']:>8.1f} {early:>11}{held_note}")
            check(row["late"] >= 0, f"{corner}: {name} misses its {high:.0f} ps budget by {-row['late']:.1f} ps"
                                    + held_note)
            check(row["early"] is None or row["early"] >= 0,
                  f"{corner}: {name} misses hold at a zero minimum delay by {-(row['early'] or 0):.1f} ps")
        print()

    # GDS
    if args.skip_gds:
        print("GDS: not read (--skip-gds)")
    else:
        try:
            problems, figures_gds = check_gds(args.gds or views / "matlock_nce.gds", size, list(lef_pins), macros)
        except ImportError:
            problems, figures_gds = ["the klayout module cannot be imported"], {}
        except (ParseError, RuntimeError) as error:
            problems, figures_gds = [str(error)], {}
        for problem in problems:
            check(False, f"GDS: {problem}")
        if figures_gds:
            print(f"GDS: {figures_gds['cells']} cells, {figures_gds['labels']} pin labels, empty cells "
                  f"{', '.join(figures_gds['empty']) or 'none'}")

    failed = checks.count(False)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
