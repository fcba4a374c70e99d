#!/usr/bin/env python3

import argparse
import statistics
import sys
from pathlib import Path

CHECKS = {"setup": ("max", "SS", "slow"), "hold": ("min", "FF", "fast")}


class InputError(Exception):
    pass


def read_flow(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise InputError(f"{path}:{number}: expected 4 fields, found {len(fields)}")
        check, corner, slack, endpoint = fields
        try:
            value = float(slack)
        except ValueError:
            raise InputError(f"{path}:{number}: slack '{slack}' is not a number")
        key = (check, corner, endpoint)
        slacks[key] = min(value, slacks.get(key, value))
    return slacks


def read_signoff(path, delay, role):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise InputError(f"{path}:{number}: expected 7 fields in a slack line, found {len(fields)}")
        if fields[1] != delay or fields[2] != role:
            continue
        try:
            value = float(fields[4]) * 1000.0
        except ValueError:
            raise InputError(f"{path}:{number}: slack '{fields[4]}' is not a number")
        slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Slack of sign-off's worst endpoints against the flow's final report")
    parser.add_argument("flow", type=Path, help="endpoint slacks of the flow's final report (6_final_endpoints.tsv)")
    parser.add_argument("signoff", type=Path, help="timing folder of a sign-off run (OUT/timing)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=100, help="worst sign-off endpoints to pair")
    parser.add_argument("--list", type=int, default=5, help="largest differences to print for each check")
    arguments = parser.parse_args()

    try:
        if not arguments.flow.is_file():
            raise InputError(f"{arguments.flow} is missing")
        flow = read_flow(arguments.flow)
        rows = []
        outliers = []
        for check, (delay, signoff_corner, flow_corner) in CHECKS.items():
            path = arguments.signoff / arguments.mode / signoff_corner / "sta.tsv"
            if not path.is_file():
                raise InputError(f"{path} is missing")
            signoff = read_signoff(path, delay, check)
            if len(signoff) < arguments.count:
                raise InputError(f"{path}: {len(signoff)} {check} endpoints, fewer than {arguments.count}")
            worst = sorted(signoff, key=signoff.get)[:arguments.count]
            missing = [name for name in worst if (check, flow_corner, name) not in flow]
            if missing:
                raise InputError(f"{len(missing)} of the worst {check} endpoints are not in the flow's report, "
                                 f"first {missing[0]}")
            differences = [(flow[(check, flow_corner, name)] - signoff[name], name) for name in worst]
            values = [difference for difference, _ in differences]
            flow_worst = min(value for (kind, corner, _), value in flow.items() if (kind, corner) == (check, flow_corner))
            rows.append((check, signoff_corner, len(worst), flow_worst, signoff[worst[0]], statistics.mean(values),
                         statistics.mean(abs(value) for value in values), min(values), max(values)))
            for difference, name in sorted(differences, key=lambda item: -abs(item[0]))[:arguments.list]:
                outliers.append((check, difference, flow[(check, flow_corner, name)], signoff[name], name))
    except (InputError, OSError) as error:
        print(f"compare_endpoints: {error}", file=sys.stderr)
        return 1

    print("Slack differences, flow minus sign-off, in ps, over sign-off's worst endpoints")
    print(f"{'check':6} {'corner':6} {'ends':>5} {'flow worst':>11} {'sign-off worst':>15} {'mean':>7} "
          f"{'mean abs':>9} {'min':>7} {'max':>7}")
    for row in rows:
        print("{:6} {:6} {:5d} {:+11.2f} {:+15.2f} {:+7.2f} {:9.2f} {:+7.2f} {:+7.2f}".format(*row))
    print()
    print("Largest differences")
    for check, difference, flow_slack, signoff_slack, name in outliers:
        print(f"{check:6} {difference:+7.2f}  flow {flow_slack:+7.2f}  sign-off {signoff_slack:+7.2f}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
