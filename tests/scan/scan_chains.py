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
                      [--tiles TILE_COUNTS] [--skip CHAIN BROKEN_NETLIST]
                      [--leak CHAIN NET BROKEN_NETLIST]

--tiles writes the number of tiles on each chain, one word a chain.
--skip writes a copy of the netlist in which the middle flop of CHAIN is
taken out of its chain, and --leak one in which that flop's scan enable
is on the functional net NET instead, so that the shift test can be seen
to fail.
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
    tiles = 0
    while True:
        found = netlist.targets(net, out_port)
        if len(found) != 1:
            sys.exit(f"scan_chains: {in_port} after {length} flops reaches {len(found)} scan elements: "
                     f"{[entry[1] for entry in found][:6]}")
        kind, name, polarity = found[0]
        inverted ^= polarity
        if kind == "out":
            return length, inverted, flops, tiles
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
            tiles += 1
            length += word & 0x7FFFFFFF
            inverted ^= word >> 31
            net = pins.get("scan_out")
        if not net:
            sys.exit(f"scan_chains: {name} has no scan output")


def main():
    arguments = sys.argv[1:]
    tile_file = None
    tiles_file = None
    skip = None
    leak = None
    if "--tile" in arguments:
        at = arguments.index("--tile")
        tile_file = arguments[at + 1]
        del arguments[at:at + 2]
    if "--tiles" in arguments:
        at = arguments.index("--tiles")
        tiles_file = arguments[at + 1]
        del arguments[at:at + 2]
    if "--skip" in arguments:
        at = arguments.index("--skip")
        skip = (int(arguments[at + 1]), arguments[at + 2])
        del arguments[at:at + 3]
    if "--leak" in arguments:
        at = arguments.index("--leak")
        leak = (int(arguments[at + 1]), arguments[at + 2], arguments[at + 3])
        del arguments[at:at + 4]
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
    chain_tiles = []
    for chain in range(chains):
        suffix = f"[{chain}]" if chains > 1 else ""
        length, inverted, flops, tiles = trace(netlist, "scan_in" + suffix, "scan_out" + suffix, tile)
        print(f"scan_chains: {module} chain {chain}: {length} stages, {len(flops)} of them its own flops, "
              f"{'inverting' if inverted else 'not inverting'}")
        words.append(length | (inverted << 31))
        chain_flops.append(flops)
        chain_tiles.append(tiles)
    with open(output, "w") as handle:
        handle.write("".join(f"{word:08x}\n" for word in words))
    if tiles_file:
        with open(tiles_file, "w") as handle:
            handle.write("".join(f"{tiles:08x}\n" for tiles in chain_tiles))

    if skip:
        chain, broken = skip
        flops = middle_flops(chain_flops[chain])
        feed = netlist.instances[flops[0]][1]["SI"]
        patched = rewire(text, netlist, flops[1], "SI", feed)
        with open(broken, "w") as handle:
            handle.write(patched)
        print(f"scan_chains: {flops[0]} left out of chain {chain} in {broken}")

    if leak:
        chain, net, broken = leak
        flop = middle_flops(chain_flops[chain])[0]
        patched = rewire(text, netlist, flop, "SE", net)
        with open(broken, "w") as handle:
            handle.write(patched)
        print(f"scan_chains: scan enable of {flop} in chain {chain} on {net} in {broken}")


def middle_flops(flops):
    """The middle flop of a chain and the one after it."""
    if len(flops) < 3:
        sys.exit("scan_chains: chain too short to break")
    middle = len(flops) // 2
    return flops[middle], flops[middle + 1]


def rewire(text, netlist, name, pin, net):
    """The netlist text with one pin of one instance moved to another net."""
    old = netlist.instances[name][1][pin]
    start = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    end = text.index(");", start.end())
    block = text[start.start():end]
    # The new net goes in as a function's result, because an escaped name
    # (\g_lane...) would read as a group reference in a replacement string
    replacement = f".{pin}({escaped(net)})"
    patched = re.sub(r"\." + pin + r"\(\s*\\?" + re.escape(old) + r"\s*\)", lambda found: replacement, block)
    if patched == block:
        sys.exit(f"scan_chains: {pin} of {name} not found")
    return text[:start.start()] + patched + text[end:]


def escaped(net):
    return net if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", net) else f"\\{net} "


if __name__ == "__main__":
    main()
