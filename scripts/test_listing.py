#!/usr/bin/env python3
"""Writes the test listing of both levels from their final netlists: every scan chain with its
ports, clock, length, parity and flop order, the test controls and the macros."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "dft"))

import netlist  # noqa: E402
import scan_chains  # noqa: E402

REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
ACTIVE_FLOP = re.compile(r"(^|[.\\])u_(\w+_)?bist\.active\$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")


class ListingError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Tracer:
    """Follows a net back through repeaters and clock gates to the port that drives it."""

    def __init__(self, level, directions):
        self.level = level
        self.module = level.module
        self.drivers = {}
        for name, (cell, pins) in self.module.instances.items():
            cell_directions = level.blocks[cell]["directions"] if cell in level.blocks else directions[cell]
            for pin, net in pins.items():
                if cell_directions.get(pin) == "OUTPUT" and net is not None:
                    self.drivers[net] = (name, pin)

    def root(self, net):
        """Port, inverters on the way and the clock gates passed, or an error naming the stop."""
        inversions = 0
        gates = []
        for _ in range(200):
            if net in self.module.ports and self.module.ports[net] == "input":
                return net, inversions % 2 == 1, gates
            if net not in self.drivers:
                raise ListingError(f"net {net} has no driver")
            name, pin = self.drivers[net]
            cell, pins = self.module.instances[name]
            if REPEATER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = pins["A"]
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                gates.append(plain(name))
                net = pins["CLK"]
            else:
                raise ListingError(f"net {net} is driven by {plain(name)} ({cell}) pin {pin}")
        raise ListingError(f"net {net} is over 200 cells from a port")


def read_level(path, top, directions, blocks):
    level = scan_chains.Level(path, top, directions, blocks)
    chains = sorted(int(match.group(1)) for match in map(SCAN_IN.match, level.module.ports) if match)
    if chains != list(range(len(chains))) or not chains:
        raise ListingError(f"{top}: scan inputs are not scan_in[0] to scan_in[N-1]")
    return level, len(chains)


def flop_clock(level, tracer, flop, cache):
    """Clock port of a flop, which in a block's copy is the port behind the copy's clock pin."""
    if "/" in flop:
        instance = flop.split("/")[0]
        key = ("block", instance)
        if key not in cache:
            inner = level.module.instances[instance][1].get("clk")
            cache[key] = tracer.root(inner)[0]
        return cache[key]
    name = flop if flop in level.module.instances else "\\" + flop
    return tracer.root(level.module.instances[name][1]["CLK"])[0]


def describe(level, directions, top, limit, block_names):
    tracer = Tracer(level, directions)
    module = level.module
    chain_count = sum(1 for port in module.ports if SCAN_IN.match(port))
    rows = []
    cache = {}
    for chain in range(chain_count):
        flops, inverts, segments = level.trace(chain, limit)
        clocks = sorted({flop_clock(level, tracer, flop, cache) for flop in flops})
        if len(clocks) != 1:
            raise ListingError(f"{top} chain {chain} mixes clocks {', '.join(clocks)}")
        rows.append({"chain": chain, "flops": flops, "inverts": inverts, "segments": segments, "clock": clocks[0]})

    # Scan enables: every scan flop's SE must come from scan_en without inversion
    enables = {}
    for name, (cell, pins) in module.instances.items():
        if scan_chains.SCAN_FLOP.match(cell):
            port, inverted, _ = tracer.root(pins["SE"])
            enables[(port, inverted)] = enables.get((port, inverted), 0) + 1
    if list(enables) != [("scan_en", False)]:
        found = ", ".join(f"{count} from {'inverted ' if inverted else ''}{port}"
                          for (port, inverted), count in enables.items())
        raise ListingError(f"{top}: scan flop SE pins {found}")

    gates = []
    for name, (cell, pins) in sorted(module.instances.items()):
        if CLOCK_GATE.match(cell):
            enable, inverted, _ = tracer.root(pins["SE"])
            clock = tracer.root(pins["CLK"])[0]
            gates.append((plain(name), cell, enable + (" inverted" if inverted else ""), clock))

    macros = sorted((plain(name), cell) for name, (cell, _) in module.instances.items() if MACRO.match(cell))
    active = sorted(plain(name) for name in module.instances if ACTIVE_FLOP.search(name))
    blocks = sorted((plain(name), cell) for name, (cell, _) in module.instances.items() if cell in block_names)
    return {"rows": rows, "scan_flops": enables[("scan_en", False)], "gates": gates,
            "macros": macros, "active": active, "blocks": blocks}


def write_listing(out, top, facts, slice_name):
    rows = facts["rows"]
    total = sum(len(row["flops"]) for row in rows)
    out.write(f"\n{top}\n{'=' * len(top)}\n\n")
    out.write(f"{len(rows)} chains, {total} flops on them, {facts['scan_flops']} scan flops in the netlist")
    if facts["blocks"]:
        out.write(f" (the rest are in the copies of {slice_name})")
    out.write(". Every scan flop's SE comes from scan_en without inversion.\n\n")

    out.write(f"{'chain':<6} {'scan in':<13} {'scan out':<13} {'clock':<6} {'flops':>6} {'parity':<10} through\n")
    for row in rows:
        chain = row["chain"]
        through = ", ".join(row["segments"]) if row["segments"] else "-"
        parity = "inverting" if row["inverts"] else "true"
        out.write(f"{chain:<6} {f'scan_in[{chain}]':<13} {f'scan_out[{chain}]':<13} {row['clock']:<6} "
                  f"{len(row['flops']):>6} {parity:<10} {through}\n")

    out.write("\nClock gates\n\n")
    out.write(f"{'instance':<32} {'cell':<20} {'test enable':<12} clock\n")
    for name, cell, enable, clock in facts["gates"]:
        out.write(f"{name:<32} {cell:<20} {enable:<12} {clock}\n")

    out.write("\nMacros\n\n")
    for name, cell in facts["macros"]:
        out.write(f"{name:<40} {cell}\n")
    out.write("\nBIST controllers, by their active flop\n\n")
    for name in facts["active"]:
        out.write(f"{name}\n")
    if facts["blocks"]:
        out.write(f"\nCopies of {slice_name}\n\n")
        for name, cell in facts["blocks"]:
            out.write(f"{name:<10} {cell}\n")

    out.write("\nFlop order, from scan_in to scan_out\n")
    for row in rows:
        chain = row["chain"]
        out.write(f"\nchain {chain} (scan_in[{chain}] to scan_out[{chain}], {len(row['flops'])} flops)\n")
        if row["segments"]:
            for segment in row["segments"]:
                instance, _, inner = segment.partition(" chain ")
                out.write(f"  {instance}: {slice_name} chain {inner}, in its own order\n")
            continue
        for position, flop in enumerate(row["flops"], 1):
            out.write(f"  {position:>5} {plain(flop)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="final netlist of dvu_slice")
    parser.add_argument("--top", required=True, help="final netlist of dvu")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = netlist.read_lef_directions(args.lef)
        directions = {cell: {netlist.lef_pin(pin): d for pin, d in pins.items()} for cell, pins in cells.items()}
        slice_level, slice_chains = read_level(args.slice, "dvu_slice", directions, {})
        slice_facts = describe(slice_level, directions, "dvu_slice", args.limit, set())
        block = {"chains": {row["chain"]: {"flops": row["flops"], "inverts": row["inverts"]}
                            for row in slice_facts["rows"]},
                 "directions": {pin: d.upper() for pin, d in slice_level.module.ports.items()},
                 "level": slice_level}
        top_level, _ = read_level(args.top, "dvu", directions, {"dvu_slice": block})
        top_facts = describe(top_level, directions, "dvu", args.limit, {"dvu_slice"})
    except (OSError, netlist.NetlistError, ListingError, KeyError) as error:
        print(f"test listing: {error}")
        sys.exit(1)
    except SystemExit:
        print("test listing: the chain trace failed")
        raise

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/test_listing.py from the final netlists of dvu_slice and dvu "
                  "(make test-listing); not to be edited\n")
        out.write("Zealandia-DVU test listing\n")
        write_listing(out, "dvu_slice", slice_facts, "dvu_slice")
        write_listing(out, "dvu", top_facts, "dvu_slice")

    for name, facts in (("dvu_slice", slice_facts), ("dvu", top_facts)):
        lengths = [len(row["flops"]) for row in facts["rows"]]
        print(f"test listing: {name} {len(lengths)} chains, longest {max(lengths)}, "
              f"{sum(row['inverts'] for row in facts['rows'])} inverting")


if __name__ == "__main__":
    main()
