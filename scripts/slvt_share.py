#!/usr/bin/env python3
# =============================================================================
# slvt_share.py        SLVT cells as a share of all cells of one level
# =============================================================================
#
# usage: slvt_share.py [--limit PCT] DESIGN
#
# DESIGN is a netlist (.v) or a database (.odb) of one level. The cells of
# the level are its standard cells; taps, fillers and decaps are not
# counted, nor are the blocks that it places (the tiles and the SRAM at the
# top), each of which is a level of its own or a kit macro. Fails above the
# limit, on a design without cells and on a database that can't be read.

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PCT = 25.0

# Taps, fillers and decaps are no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

DUMP = r"""
read_db $::env(SHARE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts "CELL [$master getName] [$master getType]"
}
puts "DONE"
"""


def masters_from_netlist(path):
    cell = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(")
    with open(path) as handle:
        return [m.group(1) for m in map(cell.match, handle) if m]


def masters_from_database(path, openroad):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    try:
        run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, timeout=600,
                             env=dict(os.environ, SHARE_ODB=path))
    finally:
        os.unlink(script.name)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "DONE" not in lines:
        sys.stderr.write(run.stdout[-2000:] + run.stderr[-2000:])
        sys.exit("slvt_share: FAIL, the database could not be read")
    masters = []
    blocks = collections.Counter()
    for line in lines:
        if line.startswith("CELL "):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"slvt_share: FAIL, unparsed line {line!r}")
            if fields[2].startswith("BLOCK"):
                blocks[fields[1]] += 1
            else:
                masters.append(fields[1])
    for name, count in sorted(blocks.items()):
        print(f"slvt_share: block {name} x{count}, not counted")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a netlist (.v) or a database (.odb)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        sys.exit(f"slvt_share: FAIL, no file {args.design}")
    if args.design.endswith(".odb"):
        masters = masters_from_database(args.design, args.openroad)
    else:
        masters = masters_from_netlist(args.design)

    counts = collections.Counter()
    unknown = set()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = FLAVOR.search(master)
        if match:
            counts[NAMES[match.group(1)]] += 1
        else:
            counts["other"] += 1
            unknown.add(master)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt_share: FAIL, no cells found in {args.design}")

    share = 100.0 * counts["SLVT"] / total
    for flavor in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        if counts[flavor]:
            print(f"slvt_share: {flavor:<6} {counts[flavor]:>7} ({100.0 * counts[flavor] / total:.1f}%)")
    if unknown:
        print(f"slvt_share: cells of no flavor: {', '.join(sorted(unknown)[:10])}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}, SLVT {share:.1f}% of {total} cells (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
