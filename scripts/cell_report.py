#!/usr/bin/env python3
# =============================================================================
# cell_report.py       Cell counts and area of a synthesized netlist
# =============================================================================

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+([A-Za-z0-9_]+_ASAP7_75t_([A-Z]+))\s*$")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def family(name):
    """AO21x1_ASAP7_75t_R -> AO21"""
    base = name.split("_ASAP7")[0]
    return re.sub(r"x[0-9p]+[a-zA-Z]*$", "", base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="Yosys stat report with Liberty areas")
    parser.add_argument("--netlist", help="netlist, for a cross-check of the count")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    cells = collections.Counter()
    areas = collections.Counter()
    with open(args.stat) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
                cells[name] += count
                areas[name] += area
    if not cells:
        sys.exit(f"cell_report: no cells read from {args.stat}")

    total = sum(cells.values())
    area = sum(areas.values())
    flops = sum(n for name, n in cells.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(n for name, n in cells.items() if name.startswith("ICG"))
    flop_area = sum(a for name, a in areas.items() if re.match(r"(DFF|SDF)", name))
    buffers = sum(n for name, n in cells.items() if re.match(r"(BUF|HB)", name))

    by_flavor = collections.Counter()
    by_family = collections.Counter()
    for name, count in cells.items():
        by_flavor[FLAVORS.get(name.rsplit("_", 1)[1], "other")] += count
        by_family[family(name)] += count

    if args.netlist:
        with open(args.netlist) as handle:
            listed = sum(1 for line in handle if re.match(r"^\s+\w+_ASAP7_75t_[A-Z]+\s+\S+\s*\(", line))
        if listed != total:
            sys.exit(f"cell_report: the netlist has {listed} cells, the report {total}")

    print(f"cells           {total}")
    print(f"cell area       {area:.1f} um2")
    print(f"flops           {flops} ({flop_area:.1f} um2)")
    print(f"clock gates     {gates}")
    print(f"buffers         {buffers}")
    for flavor in ("LVT", "RVT", "SLVT", "other"):
        if by_flavor[flavor]:
            print(f"{flavor:<15} {by_flavor[flavor]} ({100.0 * by_flavor[flavor] / total:.1f}%)")
    print("largest cell families:")
    for name, count in by_family.most_common(args.top):
        print(f"  {name:<12} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
