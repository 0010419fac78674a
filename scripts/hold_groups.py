#!/usr/bin/env python3
# ============================================================================
# hold_groups.py       Hold buffers by launching and capturing group
# ============================================================================
"""usage: hold_groups.py FUNC.tsv SHIFT.tsv --grt NAMES

Reads the tables of flow/nlpc_top/hold_report.tcl for both modes, takes for
each hold buffer the mode whose path through it has the least slack, and
prints one row per pair of launching and capturing groups. NAMES lists the
hold buffers that the global-route stage had added; the rest came from the
ECO passes."""

import csv
import re
import statistics
import sys

PORT_GROUPS = [
    (r"^(in_data|in_valid|in_swap)\b", "framer ports"),
    (r"^h", "AHB ports"),
    (r"^scan_in\b", "scan ports"),
    (r"^rst_n$", "reset port"),
]

MODULE_GROUPS = [
    (r"^g_lane\[\d+\]\.u_tile/scan_", "tile scan ports"),
    (r"^g_lane\[\d+\]\.u_tile/res_", "tile results"),
    (r"^g_lane\[\d+\]\.u_tile/", "tile inputs"),
    (r"^g_lane\[\d+\]\.u_lane_regs/win_", "window registers"),
    (r"^g_lane\[\d+\]\.u_lane_regs/coef_", "beat registers"),
    (r"^g_lane\[\d+\]\.u_lane_regs/rst", "lane reset registers"),
    (r"^g_lane\[\d+\]\.u_lane_regs/", "lane registers"),
    (r"^u_input_capture/", "input capture"),
    (r"^u_output_capture/", "output capture"),
    (r"^u_bridge_core/", "bridge"),
    (r"^u_loader/", "loader"),
    (r"^u_regs/", "register file"),
    (r"^u_ahb_slave/", "AHB slave"),
    (r"^u_coef_ram/", "SRAM"),
    (r"^u_reset_sync/", "reset synchronizers"),
    (r"^u_pipe_track/", "pipeline tracker"),
    (r"_leaf_\d+/", "leaf clock gates"),
]


def group(pin):
    if "/" not in pin:
        for pattern, name in PORT_GROUPS:
            if re.search(pattern, pin):
                return name
        return "other ports"
    for pattern, name in MODULE_GROUPS:
        if re.search(pattern, pin):
            return name
    return "other"


def read(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "buffer" not in reader.fieldnames:
            sys.exit(f"hold_groups: {path} has no header")
        for row in reader:
            rows[row["buffer"]] = row
    if not rows:
        sys.exit(f"hold_groups: {path} is empty")
    return rows


def main():
    args = sys.argv[1:]
    if len(args) != 4 or args[2] != "--grt":
        sys.exit(__doc__)
    modes = {"func": read(args[0]), "shift": read(args[1])}
    with open(args[3]) as handle:
        routed_early = {line.strip() for line in handle if line.strip()}
    if not routed_early:
        sys.exit(f"hold_groups: no hold buffers listed in {args[3]}")
    unknown = routed_early - set(modes["func"])
    if unknown:
        print(f"# {len(unknown)} hold buffers of global route are gone from the final database")
    if set(modes["func"]) != set(modes["shift"]):
        sys.exit("hold_groups: the two tables list different hold buffers")

    groups = {}
    untimed = []
    for buffer in modes["func"]:
        timed = []
        for mode, rows in modes.items():
            row = rows[buffer]
            if row["start"] != "-":
                timed.append((float(row["slack"]), mode, row))
        if not timed:
            untimed.append(buffer)
            continue
        slack, mode, row = min(timed, key=lambda item: item[0])
        end = group(row["end"])
        if row["end"].endswith("/SI") or row["end"].endswith("/scan_in"):
            end += " (scan in)"
        key = (group(row["start"]), end)
        entry = groups.setdefault(key, {"buffers": 0, "early": 0, "ends": set(), "spread": [], "data": [],
                                        "without": [], "slack": [], "modes": set()})
        entry["buffers"] += 1
        entry["early"] += buffer in routed_early
        entry["ends"].add(row["end"])
        entry["modes"].add(mode)
        entry["spread"].append(float(row["capture"]) - float(row["launch"]))
        entry["data"].append(float(row["data"]) - float(row["buffer_delay"]))
        entry["without"].append(slack - float(row["buffer_delay"]))
        entry["slack"].append(slack)

    total = sum(entry["buffers"] for entry in groups.values()) + len(untimed)
    header = ("launch", "capture", "buffers", "grt", "ends", "spread", "data", "without", "slack", "mode")
    print("# Hold buffers by group at FF; grt = added by global route, the rest by the")
    print("# ECO; spread = capture minus launch clock arrival, data = launch to end")
    print("# without the hold buffers, without = hold slack without them (medians, ps)")
    print("\t".join(header))
    for key, entry in sorted(groups.items(), key=lambda item: -item[1]["buffers"]):
        print("\t".join([key[0], key[1], str(entry["buffers"]), str(entry["early"]), str(len(entry["ends"])),
                         f"{statistics.median(entry['spread']):.1f}",
                         f"{statistics.median(entry['data']):.1f}",
                         f"{statistics.median(entry['without']):.1f}",
                         f"{statistics.median(entry['slack']):.1f}",
                         "/".join(sorted(entry["modes"]))]))
    print(f"untimed\t-\t{len(untimed)}\t{len(routed_early & set(untimed))}\t-\t-\t-\t-\t-\t-")
    print(f"total\t-\t{total}\t{len(routed_early & set(modes['func']))}")


if __name__ == "__main__":
    main()
