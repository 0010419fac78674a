#!/usr/bin/env python3
# ============================================================================
# liberty_models.py    Four-state cell models from Liberty functions
# ============================================================================
"""Writes a zero-delay Verilog model of every kit cell that the netlists use.

The kit's own models drive their outputs through specify-delayed nets that
Icarus leaves floating, so the models are built from the Liberty functions
instead: combinational pins as continuous assignments, flip-flops from their
ff group, and integrated clock gates as a latch that is open while the clock
is low.

usage: liberty_models.py OUTPUT NETLIST... -- LIBERTY...
"""

import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------

def group_body(text, start):
    """Text between the brace at start and its partner."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces")


def child_groups(body, kind):
    """Direct child groups of one kind, as (name, body)."""
    groups = []
    depth = 0
    index = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while index < len(body):
        if body[index] == "{":
            depth += 1
        elif body[index] == "}":
            depth -= 1
        elif depth == 0:
            found = pattern.match(body, index)
            if found and (index == 0 or not (body[index - 1].isalnum() or body[index - 1] == "_")):
                brace = found.end() - 1
                inner = group_body(body, brace)
                groups.append((found.group(1).strip().strip('"'), inner))
                index = brace + len(inner) + 2
                continue
        index += 1
    return groups


def attribute(body, name):
    found = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return found.group(1).strip() if found else None


def cells_of(text, wanted):
    cells = {}
    for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = found.group(1)
        if name in wanted and name not in cells:
            cells[name] = group_body(text, found.end() - 1)
    return cells


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

def expression(function):
    """A Liberty boolean function as a Verilog expression."""
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # Juxtaposition also means AND
    text = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", text)
    return text


def model(name, body):
    pins = child_groups(body, "pin")
    inputs = [pin for pin, inner in pins if attribute(inner, "direction") == "input"]
    outputs = [(pin, inner) for pin, inner in pins if attribute(inner, "direction") == "output"]
    ports = [pin for pin, _ in outputs] + inputs
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  output {pin};" for pin, _ in outputs]
    lines += [f"  input  {pin};" for pin in inputs]

    flops = child_groups(body, "ff")
    gating = attribute(body, "clock_gating_integrated_cell")
    if flops:
        state, inverse = [part.strip() for part in flops[0][0].split(",")]
        inner = flops[0][1]
        clock = expression(attribute(inner, "clocked_on"))
        next_state = expression(attribute(inner, "next_state"))
        if attribute(inner, "clear") or attribute(inner, "preset"):
            raise ValueError(f"{name}: asynchronous clear or preset is not modelled")
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  always @(posedge {clock})",
                  f"    {state} <= {next_state};"]
    elif gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate of kind {gating} is not modelled")
        clock = next(pin for pin, inner in pins if attribute(inner, "clock_gate_clock_pin") == "true")
        enables = [pin for pin, inner in pins
                   if attribute(inner, "clock_gate_enable_pin") == "true" or attribute(inner, "clock_gate_test_pin") == "true"]
        gated = next(pin for pin, inner in outputs if attribute(inner, "clock_gate_out_pin") == "true")
        lines += ["  reg enable_latched;",
                  f"  always @({' or '.join([clock] + enables)})",
                  f"    if (!{clock})",
                  f"      enable_latched <= {' | '.join(enables)};",
                  f"  assign {gated} = {clock} & enable_latched;"]
        outputs = [(pin, inner) for pin, inner in outputs if pin != gated]
    elif child_groups(body, "latch") or child_groups(body, "statetable"):
        raise ValueError(f"{name}: latches are not modelled")

    for pin, inner in outputs:
        function = attribute(inner, "function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments or len(arguments) < 4:
        sys.exit(__doc__)
    split = arguments.index("--")
    output, netlists, libraries = arguments[0], arguments[1:split], arguments[split + 1:]

    wanted = set()
    for path in netlists:
        wanted |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", read_text(path), re.M))

    cells = {}
    for path in libraries:
        cells.update(cells_of(read_text(path), wanted - cells.keys()))

    # Cells with no Liberty view (taps, fill) have no signal pins
    physical = sorted(cell for cell in wanted - cells.keys() if re.match(r"(TAPCELL|FILLER|DECAP)", cell))
    missing = sorted(wanted - cells.keys() - set(physical))
    if missing:
        sys.exit(f"no Liberty cell for {', '.join(missing)}")

    text = ["// Generated by tests/four_state/liberty_models.py; do not edit", "`timescale 1ns/1ps", ""]
    text += [model(name, cells[name]) + "\n" for name in sorted(cells)]
    text += [f"module {name} ();\nendmodule\n" for name in physical]
    with open(output, "w") as handle:
        handle.write("\n".join(text))
    print(f"liberty_models: {len(cells)} cells, {len(physical)} physical-only, from {len(libraries)} libraries")


if __name__ == "__main__":
    main()
