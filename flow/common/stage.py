#!/usr/bin/env python3
# =============================================================================
# stage.py             Run a flow stage when its inputs' content changes
# =============================================================================

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

# Folders and settings that name where a run writes, not what it does
IGNORED = {
    "WORK_HOME", "RESULTS_DIR", "LOG_DIR", "OBJECTS_DIR", "REPORTS_DIR",
    "FLOW_HOME", "SCRIPTS_DIR", "UTILS_DIR", "PLATFORM_HOME", "DESIGN_HOME",
    "NLPC_ROOT", "TIME_CMD", "MAKEFLAGS", "MAKELEVEL", "MFLAGS", "PWD",
    "COMMAND_LINE_ARGS", "ISSUE_VARIABLES", "ISSUE_VARIABLES_NAMES",
    "DESIGN_CONFIG", "DESIGN_DIR", "MAKEFILE_LIST", "TILE_DIR", "CURDIR",
    # The names of every variable, so a setting of one stage would move all
    "UNSET_VARIABLES_NAMES",
    # The make variable that sets NUM_CORES, which is counted
    "NLPC_TOP_CORES",
}

# The project's own settings and the one stage that reads each. Settings
# that the flow does not place in a stage count for every stage.
OWN_STAGES = {
    "TILE_RTL": "synth",
    "TILE_WIDTH": "floorplan",
    "TILE_HEIGHT": "floorplan",
    "CORE_INSET": "floorplan",
    "NLPC_SDC_FILE": ("cts", "eco1", "eco2", "cross1", "cross2", "cross3"),
    "NLPC_TEST_PINS_FREE": "synth",
    "NLPC_PDN_HALO": "floorplan",
}
# The top's clock-tree settings
OWN_STAGES.update({name: "cts" for name in (
    "NLPC_TILE_INSERTION_PS", "NLPC_TILE_INSERTION_FAST_PS",
    "NLPC_SRAM_CLOCK_BUFFER", "NLPC_SRAM_HOLD_MARGIN_PS", "NLPC_SRAM_TAP_REACH_UM",
    "NLPC_SIGNAL_LAYERS", "NLPC_CLOCK_LAYERS", "NLPC_LAYER_ADJUSTMENT",
    "NLPC_BALANCED_CLOCK", "NLPC_LANE_SKEW_PS", "NLPC_CLOCK_DELAY_BUFFER",
    "NLPC_CLOCK_TRUNK_BUFFER", "NLPC_CLOCK_STAGE_PS", "NLPC_CLOCK_STAGE_RATIO",
    "NLPC_MAX_BUFFER_PERCENT", "NLPC_GATE_GAP_UM", "NLPC_GATE_SPAN_UM",
    "NLPC_SPINE_BUFFER", "NLPC_SPINE_INVERTER", "NLPC_SPINE_LINE_BUFFER",
    "NLPC_SPINE_LINE_STAGES", "NLPC_SPINE_STRIP_OFFSET_UM", "NLPC_SPINE_NDR",
    "NLPC_SPINE_EAST_TAP", "NLPC_SPINE_WIDTH_UM", "NLPC_SPINE_SPACING_UM")})
# The ECO's settings, read by both of its passes and the crossing passes
OWN_STAGES.update({name: ("eco1", "eco2", "cross1", "cross2", "cross3") for name in (
    "NLPC_ECO_CLOCK_SLEW_PS", "NLPC_ECO_CLOCK_DRIVER", "NLPC_ECO_CLOCK_GROUP_BUFFER",
    "NLPC_ECO_CLOCK_GROUP_SPAN_UM", "NLPC_ECO_SKEW_TOLERANCE_PS",
    "NLPC_ECO_SLEW_MARGIN", "NLPC_ECO_SETUP_MARGIN_PS", "NLPC_ECO_HOLD_MARGIN_PS",
    "NLPC_ECO_GATE_SLACK_PS", "NLPC_ECO_GATE_CELL", "NLPC_ECO_MAX_WIRE_UM",
    "NLPC_ECO_SHIFT_HOLD_MARGIN_PS", "NLPC_ECO_ENABLE_TRUNK_BUFFER",
    "NLPC_ECO_ENABLE_GROUP_BUFFER", "NLPC_ECO_ENABLE_REPEAT_UM", "NLPC_ECO_ENABLE_GROUP_UM",
    "NLPC_ECO_STEPS", "NLPC_ECO_INPUT", "NLPC_ECO_OUTPUT", "NLPC_ECO_ROUTE",
    "NLPC_ECO_CROSS_SKEW_PS", "NLPC_ECO_CROSS_GROUP_PS", "NLPC_ECO_CROSS_SETUP_MARGIN_PS",
    "NLPC_ECO_CROSS_PORT_SKEW_PS", "NLPC_ECO_CROSS_DELAY_CELLS", "NLPC_ECO_CROSS_DRIVER_CELLS")})
# The tile's clock windows, read by the ECO's passes and the final stage
OWN_STAGES.update({name: ("eco1", "eco2", "cross1", "cross2", "cross3", "final") for name in (
    "NLPC_TILE_WINDOWS_SLOW", "NLPC_TILE_WINDOWS_FAST")})

# The final stage's threshold-voltage swaps
OWN_STAGES.update({name: "final" for name in (
    "NLPC_VT_DATABASE", "NLPC_VT_SPEF", "NLPC_VT_SLEW_LIMIT_PS", "NLPC_VT_SLEW_MARGIN_PS",
    "NLPC_VT_SKEW_LIMIT_PS", "NLPC_VT_SKEW_MARGIN_PS",
    "NLPC_VT_CROSS_LIMIT_PS", "NLPC_VT_CROSS_MARGIN_PS", "NLPC_VT_CROSS",
    "NLPC_VT_SETUP_MARGIN_PS", "NLPC_VT_HOLD_MARGIN_PS")})

SOURCED = re.compile(r"flow/(?:common|nlpc_top|nlpc_tile)/[\w.]+")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def project_files(value, root, seen):
    """Project files named in a value, and the library files they source."""
    found = []
    for token in value.split():
        path = os.path.realpath(token)
        if not path.startswith(root + os.sep) or not os.path.isfile(path):
            continue
        if "/build/" in path or path in seen:
            continue
        seen.add(path)
        found.append(path)
        if path.endswith(".tcl"):
            with open(path, errors="replace") as handle:
                for name in SOURCED.findall(handle.read()):
                    found += project_files(os.path.join(root, name), root, seen)
    return found


def flow_variables(orfs_make):
    out = subprocess.run(orfs_make + ["-s", "print-ISSUE_VARIABLES"],
                         check=True, capture_output=True, text=True).stdout
    variables = {}
    for line in out.splitlines():
        line = line.strip()
        if line.startswith("ISSUE_VARIABLES:"):
            line = line[len("ISSUE_VARIABLES:"):].strip()
        if "=" in line:
            name, value = line.split("=", 1)
            variables[name] = value.strip("'")
    if not variables:
        sys.exit("stage: the flow printed no variables")
    return variables


def other_stage_variables(flow_home, stage):
    script = os.path.join(flow_home, "scripts", "non_stage_variables.py")
    out = subprocess.run([sys.executable, script, stage],
                         check=True, capture_output=True, text=True).stdout
    return set(out.split())


def stage_hash(args, orfs_make):
    root = os.path.realpath(args.root)
    variables = flow_variables(orfs_make)
    skipped = other_stage_variables(args.flow_home, args.stage) | IGNORED
    skipped |= {name for name, stage in OWN_STAGES.items()
                if args.stage not in (stage if isinstance(stage, tuple) else (stage,))}
    # RESULTS_* list the files already built
    skipped |= {name for name in variables if name.startswith("RESULTS_")}

    lines = [f"stage {args.stage}"]
    if args.previous:
        if not os.path.isfile(args.previous):
            sys.exit(f"stage: {args.previous} is missing; run the stage before")
        lines.append(f"previous {open(args.previous).read().strip()}")

    # Paths count from the checkout, so that a checkout laid anew elsewhere
    # keeps the stamps of a build whose inputs have the same content
    def portable(text):
        for prefix in {args.root.rstrip(os.sep), root}:
            text = text.replace(prefix + os.sep, "$ROOT" + os.sep)
        return text

    seen = set()
    for name in sorted(variables):
        if name in skipped:
            continue
        value = variables[name]
        lines.append(f"{name}={portable(value)}")
        for path in project_files(value, root, seen):
            relative = os.path.relpath(path, root)
            lines.append(f"  {relative} {file_digest(path)}")
    for path in args.extra:
        lines.append(f"extra {portable(os.path.abspath(path))} {file_digest(path)}")
    text = "\n".join(lines) + "\n"
    return hashlib.sha256(text.encode()).hexdigest(), text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--previous")
    parser.add_argument("--output", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--make", required=True,
                        help="the flow's make command, one string")
    parser.add_argument("--dry", action="store_true",
                        help="print the inputs of a stage that would run, and run nothing")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()

    orfs_make = shlex.split(args.make)
    wanted, inputs = stage_hash(args, orfs_make)
    stored = open(args.stamp).read().strip() if os.path.isfile(args.stamp) else ""

    if stored == wanted and os.path.isfile(args.output):
        print(f"stage {args.stage}: inputs unchanged, kept")
        return 0
    if args.dry:
        sys.stdout.write(inputs)
        return 1

    os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
    if os.path.isfile(args.stamp):
        os.remove(args.stamp)
    started = time.time()
    result = subprocess.run(orfs_make + args.targets)
    if result.returncode != 0:
        sys.exit(f"stage {args.stage}: failed")
    if not os.path.isfile(args.output):
        sys.exit(f"stage {args.stage}: {args.output} was not written")
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    with open(args.stamp + ".inputs", "w") as handle:
        handle.write(inputs)
    minutes = (time.time() - started) / 60
    print(f"stage {args.stage}: done in {minutes:.1f} min")
    with open(os.path.join(os.path.dirname(args.stamp), "times.txt"), "a") as log:
        log.write(f"{args.stage} {minutes:.2f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
