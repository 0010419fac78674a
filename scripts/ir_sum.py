#!/usr/bin/env python3
# =============================================================================
# ir_sum.py            Top and tile IR drop added per rail
# =============================================================================
"""Adds each rail's static drop of the top to the tile's, as the sign-off
runs of the two levels report them, and holds the sum to the specification's
3% per rail. The tile's drop is measured with its pins as ideal supplies, so
it stands on top of the drop that the top's grid delivers to those pins."""
import argparse
import json
import re
import sys

DROP = re.compile(r"^([0-9.]+) % ")


def rail_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"ir_sum: FAIL, {path} can't be read: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        sys.exit(f"ir_sum: FAIL, {path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = DROP.match(item.get("text", ""))
        if not found:
            sys.exit(f"ir_sum: FAIL, unparsed ir item in {path}: {item}")
        drops[name.split("/", 1)[1]] = float(found.group(1))
    if not drops:
        sys.exit(f"ir_sum: FAIL, {path} reports no rail drop")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json of the top's run")
    parser.add_argument("--tile", required=True, help="report.json of the tile's run")
    parser.add_argument("--limit", type=float, default=3.0, help="percent per rail")
    args = parser.parse_args()

    top = rail_drops(args.top)
    tile = rail_drops(args.tile)
    if set(top) != set(tile):
        sys.exit(f"ir_sum: FAIL, rails differ: top {sorted(top)}, tile {sorted(tile)}")

    failed = False
    for rail in sorted(top):
        total = top[rail] + tile[rail]
        verdict = "ok" if total <= args.limit else "FAIL"
        failed |= total > args.limit
        print(f"ir_sum: {rail} top {top[rail]:.3f}% + tile {tile[rail]:.3f}% = {total:.3f}% "
              f"(at most {args.limit}%) {verdict}")
    print("ir_sum: FAIL" if failed else "ir_sum: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
