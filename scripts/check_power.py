#!/usr/bin/env python3

import argparse
import re
import sys

POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
SCENARIOS = ("full", "idle", "drained")
ANNOTATED_SOURCES = ("vcd", "saif")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POWER_ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$")
ACTIVITY_ROW = re.compile(r"^([a-z_]+)\s+(\d+)$")
FIELD = re.compile(r"^([a-z][a-z ]*):\s*(.*)$")
UNANNOTATED_DRIVERS = re.compile(r"^Found (\d+) unannotated drivers\.$")
PARTIAL_DRIVERS = re.compile(r"^Found (\d+) partially unannotated drivers\.$")
UNPRICED = re.compile(r"^cells without a Liberty view: (\d+)$")
UNPRICED_MASTER = re.compile(r"^\s+\S+ \d+$")
TABLE_RULE = re.compile(r"^-+$")
TABLE_HEADING = re.compile(r"^(Group\s+Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\))$")
TABLE_SHARES = re.compile(rf"^{NUMBER}%\s+{NUMBER}%\s+{NUMBER}%$")
WINDOW = re.compile(r"^power window: (\w+), (\d+) clk cycles from (\d+) ps to (\d+) ps$")
COUNTS = re.compile(r"^power counts: (\d+) elements taken, (\d+) result beats, (\d+) bundles closed in the window, "
                    r"(\d+) beats in all$")
PERIOD_TOLERANCE_PS = 0.05


class ParseError(Exception):
    pass


def parse_report(path, scenario, seed):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")

    # SECTIONS IN ORDER
    # Header fields, activity sources, parasitics, cells without Liberty, then the power table.
    report = {"fields": {}, "clocks": {}, "activity": {}, "power": {}}
    section = "fields"
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip()
        where = f"{path}:{number}"
        if not line.strip():
            continue
        if section == "fields":
            match = FIELD.match(line)
            if match:
                key, value = match.groups()
                if key == "clock":
                    parts = value.split()
                    if len(parts) != 2 or not re.fullmatch(NUMBER, parts[1]):
                        raise ParseError(f"{where}: clock line not understood: {line}")
                    report["clocks"][parts[0]] = float(parts[1])
                else:
                    report["fields"].setdefault(key, []).append(value)
                continue
            section = "activity"
        if section == "activity":
            match = ACTIVITY_ROW.match(line)
            if match:
                report["activity"][match.group(1)] = int(match.group(2))
                continue
            section = "parasitics"
        if section == "parasitics":
            match = UNANNOTATED_DRIVERS.match(line)
            if match:
                report["unannotated_drivers"] = int(match.group(1))
                continue
            match = PARTIAL_DRIVERS.match(line)
            if match:
                report["partial_drivers"] = int(match.group(1))
                continue
            if line.startswith(" ") and "unannotated_drivers" in report:
                continue
            section = "liberty"
        if section == "liberty":
            match = UNPRICED.match(line)
            if match:
                report["unpriced"] = int(match.group(1))
                continue
            if UNPRICED_MASTER.match(line) and "unpriced" in report:
                report.setdefault("unpriced_masters", []).append(line.strip())
                continue
            section = "power"
        if section == "power":
            stripped = line.strip()
            if TABLE_HEADING.match(stripped) or TABLE_RULE.match(stripped) or TABLE_SHARES.match(stripped):
                continue
            match = POWER_ROW.match(stripped)
            if not match or match.group(1) not in POWER_GROUPS:
                raise ParseError(f"{where}: line not understood: {line}")
            report["power"][match.group(1)] = [float(value) for value in match.groups()[1:]]

    # COMPLETENESS
    reported = report["fields"].get("scenario", [])
    if reported != [scenario]:
        raise ParseError(f"{path}: scenario {reported or 'missing'}, expected {scenario}")
    reported = report["fields"].get("seed", [])
    if reported != [seed]:
        raise ParseError(f"{path}: seed {reported or 'missing'}, expected {seed}")
    drivers = report["fields"].get("driver pins", [])
    if len(drivers) != 1 or not drivers[0].isdigit():
        raise ParseError(f"{path}: driver pins line missing or not a count")
    report["drivers"] = int(drivers[0])
    spare_open = report["fields"].get("spare open outputs", [])
    if len(spare_open) != 1 or not spare_open[0].isdigit():
        raise ParseError(f"{path}: spare open outputs line missing or not a count")
    report["spare_open"] = int(spare_open[0])
    if "unannotated" not in report["activity"]:
        raise ParseError(f"{path}: activity annotation section missing")
    if "unannotated_drivers" not in report or "partial_drivers" not in report:
        raise ParseError(f"{path}: parasitic annotation section missing")
    if "unpriced" not in report:
        raise ParseError(f"{path}: count of cells without Liberty missing")
    missing = [group for group in POWER_GROUPS if group not in report["power"]]
    if missing:
        raise ParseError(f"{path}: power table missing or cut short, no {', '.join(missing)} row")
    return report


def cell_split(report):
    # Internal, switching and leakage of the logic (Sequential and Combinational rows) and of the clock tree.
    power = report["power"]
    logic = [power["Sequential"][column] + power["Combinational"][column] for column in range(3)]
    return logic, power["Clock"][:3]


def cell_power(report, path):
    # Standard-cell power is the report's Total less its Macro and Pad rows. It must equal the sum of the
    # Sequential, Combinational and Clock rows, within the rounding of the printed digits.
    power = report["power"]
    total = power["Total"][3] - power["Macro"][3] - power["Pad"][3]
    groups = power["Sequential"][3] + power["Combinational"][3] + power["Clock"][3]
    if abs(total - groups) > 1e-3 * max(abs(total), 1e-9):
        raise ParseError(f"{path}: Total less Macro and Pad is {total:.4e} W, the cell groups add to {groups:.4e} W")
    return total


def activity_share(report):
    activity = report["activity"]
    pins = sum(activity.values())
    annotated = sum(count for source, count in activity.items() if source in ANNOTATED_SOURCES)
    return annotated, pins


def parse_log(path, scenario):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    window = None
    counts = None
    passed = False
    for line in lines:
        line = line.strip()
        match = WINDOW.match(line)
        if match:
            window = (match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)))
        match = COUNTS.match(line)
        if match:
            counts = tuple(int(value) for value in match.groups())
        if line == f"power {scenario}: pass":
            passed = True
    if window is None or counts is None:
        raise ParseError(f"{path}: no power window or counts line")
    if window[0] != scenario:
        raise ParseError(f"{path}: scenario {window[0]}, expected {scenario}")
    if window[1] <= 0 or window[3] <= window[2]:
        raise ParseError(f"{path}: empty window")
    # The log gives the window's first and last edge, each rounded to the picosecond, so over 1,024 cycles the
    # period is known to 0.001 ps.
    span = window[3] - window[2]
    return {"cycles": window[1], "start_ps": window[2], "span_ps": span, "period_ps": span / window[1],
            "elements": counts[0], "beats": counts[1], "bundles": counts[2], "total_beats": counts[3],
            "passed": passed}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("SCENARIO", "SEED", "REPORT", "LOG"),
                        help="one simulation and power session: full, idle (after reset) or drained (after traffic)")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-period", required=True, metavar="PS",
                        help="period of the clock in the functional SDC, as the timer reads it")
    parser.add_argument("--max-idle-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--max-unannotated-drivers-pct", type=float, default=1.0)
    parser.add_argument("--min-seeds", type=int, default=2)
    parser.add_argument("--max-full-mw", type=float, default=None,
                        help="limit of the mean full-load standard-cell power over the seeds")
    parser.add_argument("--max-idle-mw", type=float, default=None,
                        help="limit of every idle run's standard-cell power")
    parser.add_argument("--min-full-elements", type=int, default=0,
                        help="elements that every full-load window must take (the part's full rate, less 5%%)")
    args = parser.parse_args()

    runs = {}
    try:
        try:
            sdc_period = float(args.clock_period)
        except ValueError:
            raise ParseError(f"SDC period of {args.clock} not given or not a number: '{args.clock_period}'")
        if not sdc_period > 0:
            raise ParseError(f"SDC period of {args.clock} is {args.clock_period} ps")
        for scenario, seed, report_path, log_path in args.run:
            if scenario not in SCENARIOS:
                raise ParseError(f"scenario {scenario} is not one of {', '.join(SCENARIOS)}")
            if (scenario, seed) in runs:
                raise ParseError(f"{scenario} seed {seed} is given twice")
            report = parse_report(report_path, scenario, seed)
            runs[(scenario, seed)] = {"report": report, "log": parse_log(log_path, scenario),
                                      "cells": cell_power(report, report_path)}
    except ParseError as error:
        print(f"FAIL check_power: {error}")
        print("0 passed, 1 failed")
        return 1

    checks = []

    def check(passed, message):
        checks.append(passed)
        if not passed:
            print(f"FAIL {message}")

    # EACH RUN
    for (scenario, seed), run in sorted(runs.items()):
        report = run["report"]
        log = run["log"]
        name = f"{scenario}_{seed}"
        annotated, pins = activity_share(report)
        annotated_pct = 100.0 * annotated / pins if pins else 0.0
        # The spares' open outputs have no net to annotate, and they count neither way.
        spare_open = report["spare_open"]
        check(spare_open <= report["unannotated_drivers"],
              f"{name}: {spare_open} open spare outputs, but only {report['unannotated_drivers']} unannotated drivers")
        drivers = report["drivers"] - spare_open
        unannotated_drivers = report["unannotated_drivers"] - spare_open + report["partial_drivers"]
        drivers_pct = 100.0 * unannotated_drivers / drivers if drivers else 100.0
        logic, clock = cell_split(report)
        print(f"FIGURE {name}_cell_mw {1e3 * run['cells']:.4f}")
        print(f"FIGURE {name}_logic_mw internal {1e3 * logic[0]:.4f} switching {1e3 * logic[1]:.4f} "
              f"leakage {1e3 * logic[2]:.4f}")
        print(f"FIGURE {name}_clock_mw internal {1e3 * clock[0]:.4f} switching {1e3 * clock[1]:.4f} "
              f"leakage {1e3 * clock[2]:.4f}")
        print(f"FIGURE {name}_macro_mw {1e3 * report['power']['Macro'][3]:.4f}")
        print(f"FIGURE {name}_annotated_pins {annotated} of {pins}")
        print(f"FIGURE {name}_drivers_without_parasitics {unannotated_drivers} of {drivers}, "
              f"besides {spare_open} open spare outputs")
        print(f"FIGURE {name}_window {log['cycles']} cycles from {log['start_ps']} ps, {log['elements']} elements, "
              f"{log['beats']} result beats")
        print(f"FIGURE {name}_{args.clock}_period_ps {log['period_ps']:.3f}, {log['cycles']} cycles over "
              f"{log['span_ps']} ps")
        check(log["passed"], f"{name}: the simulation log has no pass line")
        check(annotated_pct >= args.min_annotated_pct,
              f"{name}: {annotated_pct:.2f}% of pins annotated, below {args.min_annotated_pct}%")
        check(drivers > 0 and drivers_pct <= args.max_unannotated_drivers_pct,
              f"{name}: {unannotated_drivers} of {drivers} drivers without parasitics")
        check(report["unpriced"] == 0,
              f"{name}: {report['unpriced']} cells without a Liberty view "
              f"({', '.join(report.get('unpriced_masters', [])[:5])})")
        check(abs(log["period_ps"] - sdc_period) <= PERIOD_TOLERANCE_PS,
              f"{name}: simulated {args.clock} period {log['period_ps']:.3f} ps ({log['cycles']} cycles over "
              f"{log['span_ps']} ps), the SDC gives {sdc_period:g} ps")
        period = report["clocks"].get(args.clock)
        read = "no period" if period is None else f"{period:g} ps"
        check(period is not None and abs(period - sdc_period) <= PERIOD_TOLERANCE_PS,
              f"{name}: the power report takes {args.clock} at {read}, the SDC gives {sdc_period:g} ps")
        if scenario == "full":
            check(log["beats"] > 0 and log["bundles"] > 0 and log["elements"] > 0,
                  f"{name}: {log['elements']} elements, {log['beats']} result beats and {log['bundles']} bundles "
                  f"in the window")
            check(log["elements"] >= args.min_full_elements,
                  f"{name}: {log['elements']} elements in the window, below the {args.min_full_elements} of full load")
        else:
            check(log["beats"] == 0 and log["elements"] == 0,
                  f"{name}: {log['elements']} elements and {log['beats']} result beats in the window")
        if scenario == "drained":
            check(log["total_beats"] > 0, f"{name}: no result beat before the window, so nothing was drained")

    # SEEDS AND WINDOWS
    for scenario in SCENARIOS:
        seeds = sorted(seed for name, seed in runs if name == scenario)
        starts = {runs[(scenario, seed)]["log"]["start_ps"] for seed in seeds}
        check(len(seeds) >= args.min_seeds and len(starts) == len(seeds),
              f"{scenario}: {len(seeds)} seeds with {len(starts)} distinct windows, at least {args.min_seeds} needed")
        if seeds:
            values = [1e3 * runs[(scenario, seed)]["cells"] for seed in seeds]
            print(f"FIGURE {scenario}_cell_mw_range {min(values):.4f} {max(values):.4f} "
                  f"mean {sum(values) / len(values):.4f} over seeds {' '.join(seeds)}")

    # IDLE AGAINST FULL LOAD
    # The highest idle figure of either kind over the lowest full-load figure of any seed.
    full = [run["cells"] for (scenario, _), run in runs.items() if scenario == "full"]
    idle = [run["cells"] for (scenario, _), run in runs.items() if scenario != "full"]
    if full and idle and min(full) > 0:
        for scenario in ("idle", "drained"):
            for (name, seed), run in sorted(runs.items()):
                if name == scenario and ("full", seed) in runs:
                    print(f"FIGURE {scenario}_{seed}_pct {100.0 * run['cells'] / runs[('full', seed)]['cells']:.2f}")
        mean_full = 1e3 * sum(full) / len(full)
        if args.max_full_mw is not None:
            check(mean_full <= args.max_full_mw,
                  f"full-load standard-cell power {mean_full:.2f} mW, mean of {len(full)} seeds, above "
                  f"{args.max_full_mw} mW")
        if args.max_idle_mw is not None:
            check(1e3 * max(idle) <= args.max_idle_mw,
                  f"idle standard-cell power reaches {1e3 * max(idle):.3f} mW, above {args.max_idle_mw} mW")
        worst = 100.0 * max(idle) / min(full)
        print(f"FIGURE idle_pct_worst {worst:.2f}")
        check(worst <= args.max_idle_pct, f"idle standard-cell power reaches {worst:.2f}% of full load, "
                                          f"above {args.max_idle_pct}%")
    else:
        check(False, "no idle run, or full-load standard-cell power missing or not positive")

    failed = checks.count(False)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
