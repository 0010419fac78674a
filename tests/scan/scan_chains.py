#!/usr/bin/env python3
# ============================================================================
# scan_chains.py       Scan chain lengths and polarity from a netlist
# ============================================================================
"""Traces every chain of a netlist written by OpenROAD, from scan_in to scan_out.

A chain may pass buffers, inverters, SDFH flops (SI to QN, which inverts)
and, in the top, whole tiles (scan_in to scan_out, as the tile's own trace
gives them). Every other cell on the way stops the trace. Each chain's
length and polarity go to a $readmemh file, one word a chain: the length
in bits 30:0 and 1 in bit 31 where the chain inverts.

usage: scan_chains.py NETLIST MODULE CHAINS OUT [--tile TILE_WORDS]
                      [--skip CHAIN BROKEN_NETLIST]

--skip writes a copy of the netlist in which the middle flop of CHAIN is
taken out of its chain, so that the shift test can be seen to fail.
"""

import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
TILE = "nlpc_tile"


def module_text(text, name):
    found = re.search(r"^module\s+" + re.escape(name) + r"\s*\(.*?^endmodule", text, re.M | re.S)
    if not found:
        sys.exit(f"scan_chains: no module {name}")
    return found.group(0)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def parse(body):
    """Instances as {name: (cell, {pin: net})}, and assigns as [(target, source)]."""
    instances = {}
    for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = found.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)}
        instances[net_name(name)] = (cell, connections)
    assigns = [(net_name(target), net_name(source))
               for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M)]
    return instances, assigns


class Netlist:
    def __init__(self, instances, assigns):
        self.instances = instances
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        self.assigned = defaultdict(list)
        for target, source in assigns:
            self.assigned[source].append(target)

    def targets(self, net, out_port):
        """Scan elements that net reaches through buffers and inverters, with the inversion on the way."""
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == out_port:
                found.append(("out", out_port, inverted))
            for target in self.assigned.get(current, []):
                pending.append((target, inverted))
            for name, pin in self.loads.get(current, []):
                cell, pins = self.instances[name]
                if BUFFER.match(cell) and pin == "A":
                    pending.append((pins.get("Y"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((pins.get("Y"), inverted ^ 1))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif cell == TILE and pin == "scan_in":
                    found.append(("tile", name, inverted))
        return found


def trace(netlist, in_port, out_port, tile):
    net = in_port
    length = 0
    inverted = 0
    flops = []
    while True:
        found = netlist.targets(net, out_port)
        if len(found) != 1:
            sys.exit(f"scan_chains: {in_port} after {length} flops reaches {len(found)} scan elements: "
                     f"{[entry[1] for entry in found][:6]}")
        kind, name, polarity = found[0]
        inverted ^= polarity
        if kind == "out":
            return length, inverted, flops
        if len(flops) > 200000:
            sys.exit(f"scan_chains: {in_port} does not end")
        pins = netlist.instances[name][1]
        if kind == "flop":
            flops.append(name)
            length += 1
            inverted ^= 1
            net = pins.get("QN")
        else:
            if not tile:
                sys.exit(f"scan_chains: {name} is a tile, and no tile trace was given")
            word = tile[0]
            length += word & 0x7FFFFFFF
            inverted ^= word >> 31
            net = pins.get("scan_out")
        if not net:
            sys.exit(f"scan_chains: {name} has no scan output")


def main():
    arguments = sys.argv[1:]
    tile_file = None
    skip = None
    if "--tile" in arguments:
        at = arguments.index("--tile")
        tile_file = arguments[at + 1]
        del arguments[at:at + 2]
    if "--skip" in arguments:
        at = arguments.index("--skip")
        skip = (int(arguments[at + 1]), arguments[at + 2])
        del arguments[at:at + 3]
    if len(arguments) != 4:
        sys.exit(__doc__)
    path, module, chains, output = arguments[0], arguments[1], int(arguments[2]), arguments[3]

    tile = []
    if tile_file:
        tile = [int(line, 16) for line in open(tile_file) if re.match(r"^[0-9a-fA-F]+$", line.strip())]

    text = open(path).read()
    netlist = Netlist(*parse(module_text(text, module)))
    words = []
    chain_flops = []
    for chain in range(chains):
        suffix = f"[{chain}]" if chains > 1 else ""
        length, inverted, flops = trace(netlist, "scan_in" + suffix, "scan_out" + suffix, tile)
        print(f"scan_chains: {module} chain {chain}: {length} stages, {len(flops)} of them its own flops, "
              f"{'inverting' if inverted else 'not inverting'}")
        words.append(length | (inverted << 31))
        chain_flops.append(flops)
    with open(output, "w") as handle:
        handle.write("".join(f"{word:08x}\n" for word in words))

    if skip:
        chain, broken = skip
        flops = chain_flops[chain]
        if len(flops) < 3:
            sys.exit("scan_chains: chain too short to break")
        middle = len(flops) // 2
        feed = netlist.instances[flops[middle]][1]["SI"]
        after = flops[middle + 1]
        old = netlist.instances[after][1]["SI"]
        start = re.search(r"^\s*\w+\s+\\?" + re.escape(after) + r"\s*\(", text, re.M)
        end = text.index(");", start.end())
        block = text[start.start():end]
        patched = re.sub(r"\.SI\(\s*\\?" + re.escape(old) + r"\s*\)", f".SI({escaped(feed)})", block)
        if patched == block:
            sys.exit("scan_chains: SI of the flop to rewire not found")
        with open(broken, "w") as handle:
            handle.write(text[:start.start()] + patched + text[end:])
        print(f"scan_chains: {flops[middle]} left out of chain {chain} in {broken}")


def escaped(net):
    return net if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", net) else f"\\{net} "


if __name__ == "__main__":
    main()
