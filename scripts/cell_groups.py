#!/usr/bin/env python3
# =============================================================================
# cell_groups.py       Top cells by origin, from a routed netlist
# =============================================================================
"""usage: cell_groups.py NETLIST

Counts the standard cells of nlpc_top's routed netlist by the step that
added them, which their instance names give. The rest carry the names that
synthesis gave them."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\(")

# First match wins
GROUPS = [
    ("hold buffers", r"(^|/)hold\d+$"),
    ("crossing delay buffers", r"^eco_cross_delay_"),
    ("clock tree buffers", r"^(clkbuf_|clkload\d|clock_delay_|eco_clock_)|(^|/)delaybuf_"),
    ("enable tree buffers", r"^eco_enable_"),
    ("leaf clock gates", r"_leaf_\d+$|_u_icg_copy_\d+"),
    ("port buffers", r"^(input|output)\d+$"),
    ("repair buffers", r"(^|/)(place|wire|rebuffer|max_length|load_slew|split|max_cap)\d+$"),
    ("tie cells", r"(^|/)tie_(hi|lo)|TIE"),
]


def read(path):
    instances = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                instances[name] = match.group(1)
    if not instances:
        sys.exit(f"cell_groups: no cells in {path}")
    return instances


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    routed = read(sys.argv[1])

    counts = collections.Counter()
    for name in routed:
        for group, pattern in GROUPS:
            if re.search(pattern, name):
                counts[group] += 1
                break
        else:
            counts["synthesized logic"] += 1

    total = sum(counts.values())
    print(f"{'group':<26} {'cells':>7} {'share':>7}")
    for group, count in counts.most_common():
        print(f"{group:<26} {count:>7} {100.0 * count / total:>6.1f}%")
    print(f"{'total':<26} {total:>7}")


if __name__ == "__main__":
    main()
