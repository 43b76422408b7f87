#!/usr/bin/env python3
"""Traces the scan chains of a final netlist and writes the lengths the shift bench expects.

A chain runs from scan_in[k] through buffers and inverters to a scan flop's SI
pin, from the flop's QN to the next SI, and so on to scan_out[k]. At the top a
chain may pass through a hardened block, whose own chains are traced from its
netlist first. Every scan flop inverts (the kit's scan flop has only QN), so a
chain inverts when its flops and inverters add up to an odd number.
"""

import argparse
import collections
import re
import sys

import netlist

REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINVDC)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDF")


def fail(message):
    print(f"scan chains: {message}")
    sys.exit(1)


class Level:
    def __init__(self, path, top, directions, blocks):
        modules = netlist.read_verilog(path)
        if top not in modules:
            fail(f"no module {top} in {path}")
        self.module = modules[top]
        netlist.expand_pins(self.module)
        self.blocks = blocks
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.module.instances.items():
            if cell in blocks:
                cell_directions = blocks[cell]["directions"]
            elif cell in directions:
                cell_directions = directions[cell]
            else:
                fail(f"no pin directions for cell {cell} ({name})")
            for pin, net in pins.items():
                if pin not in cell_directions:
                    fail(f"cell {cell} has no pin {pin} ({name})")
                if cell_directions[pin] == "INPUT":
                    self.loads[net].append((name, pin))

    def sinks(self, net, inversions=0, seen=None):
        """Scan inputs reached from a net through repeaters, each with the inverters on the way."""
        seen = set() if seen is None else seen
        found = []
        if self.module.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for name, pin in self.loads[net]:
            cell, pins = self.module.instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif cell in self.blocks and pin.startswith("scan_in["):
                found.append(("block", (name, pin), inversions))
            elif REPEATER.match(cell) and name not in seen:
                seen.add(name)
                step = inversions + (1 if INVERTER.match(cell) else 0)
                found.extend(self.sinks(pins["Y"], step, seen))
        return found

    def trace(self, chain, limit):
        net = f"scan_in[{chain}]"
        if net not in self.module.ports:
            fail(f"no port {net}")
        flops = []
        inversions = 0
        segments = []
        visited = set()
        while True:
            sinks = self.sinks(net)
            if len(sinks) != 1:
                fail(f"chain {chain}: {len(sinks)} scan inputs after {len(flops)} flops "
                     f"({', '.join(str(sink[1]) for sink in sinks[:4])})")
            kind, where, inverters = sinks[0]
            inversions += inverters
            if kind == "port":
                if where != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {where}")
                return flops, inversions % 2 == 1, segments
            if kind == "flop":
                if where in visited:
                    fail(f"chain {chain} loops at {where}")
                visited.add(where)
                flops.append(where)
                inversions += 1
                net = self.module.instances[where][1].get("QN")
                if net is None:
                    fail(f"chain {chain}: {where} has no QN net")
            else:
                instance, pin = where
                cell, pins = self.module.instances[instance]
                inner = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
                block = self.blocks[cell]["chains"][inner]
                flops.extend(f"{instance}/{flop}" for flop in block["flops"])
                inversions += 1 if block["inverts"] else 0
                segments.append(f"{instance} chain {inner}")
                net = pins.get(f"scan_out[{inner}]")
                if net is None:
                    fail(f"chain {chain}: {instance} scan_out[{inner}] is open")
            if len(flops) > limit + 1:
                fail(f"chain {chain} runs past {limit} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"))
    parser.add_argument("--block-chains", type=int, default=0, help="chains of each hardened block")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    try:
        cells = netlist.read_lef_directions(args.lef)
        directions = {cell: {netlist.lef_pin(pin): d for pin, d in pins.items()} for cell, pins in cells.items()}

        blocks = {}
        for name, path in args.block:
            level = Level(path, name, directions, {})
            chains = {}
            for chain in range(args.block_chains):
                flops, inverts, _ = level.trace(chain, args.limit)
                chains[chain] = {"flops": flops, "inverts": inverts}
            block_directions = {pin: d.upper() for pin, d in level.module.ports.items()}
            blocks[name] = {"chains": chains, "directions": block_directions, "level": level}

        level = Level(args.netlist, args.top, directions, blocks)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))

    # Every scan flop of the level and of its blocks' copies must be on exactly one chain
    expected = 0
    for name, (cell, _) in level.module.instances.items():
        if SCAN_FLOP.match(cell):
            expected += 1
        elif cell in blocks:
            expected += sum(1 for _, (inner, _) in blocks[cell]["level"].module.instances.items()
                            if SCAN_FLOP.match(inner))
    extra = [port for port in level.module.ports if re.fullmatch(r"scan_in\[(\d+)\]", port)
             and int(port[8:-1]) >= args.chains]
    if extra:
        fail(f"{len(extra)} scan inputs beyond the {args.chains} chains expected")

    rows = []
    seen = set()
    for chain in range(args.chains):
        flops, inverts, segments = level.trace(chain, args.limit)
        if len(flops) > args.limit:
            fail(f"chain {chain} has {len(flops)} flops, over {args.limit}")
        if not flops:
            fail(f"chain {chain} has no flops")
        for flop in flops:
            if flop in seen:
                fail(f"{flop} is on two chains")
            seen.add(flop)
        rows.append((chain, len(flops), inverts, flops[0], flops[-1], segments))
    if len(seen) != expected:
        fail(f"{expected} scan flops, {len(seen)} of them on chains")

    with open(args.table, "w") as out:
        out.write(f"# {args.top}: {args.chains} chains, {len(seen)} scan flops, limit {args.limit}\n")
        out.write(f"{'chain':<6} {'flops':>6} {'polarity':<10} {'through':<22} first / last\n")
        for chain, length, inverts, first, last, segments in rows:
            through = ", ".join(segments) if segments else "-"
            out.write(f"{chain:<6} {length:>6} {'inverting' if inverts else 'true':<10} {through:<22} {first} / {last}\n")

    with open(args.include, "w") as out:
        out.write(f"// Generated by tests/dft/scan_chains.py from {args.netlist}; not to be edited\n")
        out.write(f"localparam int CHAINS = {args.chains};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(row[1]) for row in rows) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(int(row[2])) for row in rows) + "};\n")

    lengths = collections.Counter(row[1] for row in rows)
    summary = ", ".join(f"{count} x {length}" for length, count in sorted(lengths.items(), reverse=True))
    print(f"scan chains: {args.top} has {args.chains} chains ({summary}), {len(seen)} scan flops, "
          f"longest {max(lengths)}, limit {args.limit}")


if __name__ == "__main__":
    main()
