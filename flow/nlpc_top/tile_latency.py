#!/usr/bin/env python3
# ============================================================================
# tile_latency.py      Tile Liberty copy with its clock insertion delay
# ============================================================================

# The tree builder balances a macro's clock pin against the registers by
# the min and max clock_tree_path arcs of its Liberty. A view written by
# write_timing_model has none, so this copy adds them on the clock pin with
# the routed tile's measured insertion delay. Note that OpenSTA reads the
# same arcs as the macro's clock tree delay while clocks are ideal, so
# timing before the tree moves the tile's capture edge by that delay.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="add clock_tree_path arcs to a tile view")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--latency", type=float, required=True, help="insertion delay in ps")
    parser.add_argument("--pin", default="clk")
    args = parser.parse_args()

    text = open(args.source).read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        sys.exit(f"tile_latency: {args.source} has no time_unit of 1ps or 1ns")
    value = args.latency if unit.group(1) == "ps" else args.latency / 1000.0
    # A view from write_timing_model of a routed tile carries its own arcs,
    # which the tree builder reads as they are.
    if "clock_tree_path" in text:
        with open(args.target, "w") as handle:
            handle.write(text)
        print(f"tile_latency: {args.source} has its own clock_tree_path arcs, copied unchanged")
        return

    opening = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(args.pin), text)
    if not opening:
        sys.exit(f"tile_latency: no pin {args.pin} in {args.source}")
    arcs = ""
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arcs += (f"\n      timing () {{\n        timing_type : {kind} ;\n        timing_sense : positive_unate ;\n"
                 f"        cell_rise (scalar) {{ values (\"{value:g}\") ; }}\n"
                 f"        cell_fall (scalar) {{ values (\"{value:g}\") ; }}\n      }}")
    with open(args.target, "w") as handle:
        handle.write(text[:opening.end()] + arcs + text[opening.end():])


if __name__ == "__main__":
    main()
