#!/usr/bin/env python3
# =============================================================================
# route_gate.py        Timing and overflow gates ahead of routing
# =============================================================================

import argparse
import re
import sys

SLACK = re.compile(r"^worst slack (max|min) (\S+)")
CORNER = re.compile(r"^corner (\S+)")


def read_slacks(path):
    corner = None
    slacks = {}
    with open(path) as handle:
        for line in handle:
            found = CORNER.match(line)
            if found:
                corner = found.group(1)
            found = SLACK.match(line)
            if found:
                slacks[found.group(1)] = float(found.group(2))
    if corner is None or set(slacks) != {"max", "min"}:
        sys.exit(f"route_gate: FAIL, {path} has no corner or slack lines")
    return corner, slacks


def timing(args):
    failed = False
    for path in args.reports:
        corner, slacks = read_slacks(path)
        checks = [("setup", slacks["max"], args.setup)] if corner == "slow" else []
        checks.append(("hold", slacks["min"], args.hold))
        for kind, slack, least in checks:
            verdict = "ok" if slack >= least else "FAIL"
            failed |= slack < least
            print(f"route_gate: {corner} {kind} {slack:+.1f} ps, at least {least:+.1f}: {verdict}")
    return 1 if failed else 0


# The last congestion table of the log is the one after repair
def overflow(args):
    text = open(args.log).read()
    tables = text.split("GRT-0096")
    if len(tables) < 2:
        print(f"route_gate: FAIL, {args.log} has no final congestion report")
        return 1
    total = re.search(r"^Total\s.*?(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", tables[-1], re.M)
    if not total:
        print(f"route_gate: FAIL, no Total row in the last congestion report of {args.log}")
        return 1
    count = int(total.group(3))
    print(f"route_gate: global route overflow {count}: {'ok' if count == 0 else 'FAIL'}")
    return 0 if count == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    slack = commands.add_parser("timing", help="slack of report_timing.tcl reports")
    slack.add_argument("--setup", type=float, required=True, help="least setup slack at slow, ps")
    slack.add_argument("--hold", type=float, required=True, help="least hold slack, ps")
    slack.add_argument("reports", nargs="+")
    route = commands.add_parser("overflow", help="overflow in a global route log")
    route.add_argument("log")
    args = parser.parse_args()
    return timing(args) if args.command == "timing" else overflow(args)


if __name__ == "__main__":
    sys.exit(main())
