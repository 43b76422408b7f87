#!/usr/bin/env python3
"""Makes a faulty copy of a final netlist, for the selftests of the test-structure checks.

Each fault is one small edit of the netlist text:
  tie-scan-enable  one scan flop's SE pin held low, so that it captures D while the chain shifts
  hold-output      the flop behind an output port takes its own QN as D, so that no reset reaches it
  tie-pin          one macro input pin held low (a stuck address line)
  bypass-select    one macro input pin driven straight from a functional flop, past its BIST select
  second-select    a second test multiplexer in front of one macro input pin, selecting a BIST
                   flop's output on test_mode or on a BIST active flop
"""

import argparse
import re
import sys

import netlist

REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINVDC)")


def fail(message):
    print(f"bad netlist: {message}")
    sys.exit(1)


def instance_span(text, name):
    """Start and end of the text of one instance, from its cell name to its closing ');'."""
    match = re.search(r"^ (\w+) " + re.escape(name) + r" +\(", text, re.M)
    if match is None:
        fail(f"no instance {name}")
    end = text.find(");\n", match.end())
    if end < 0:
        fail(f"instance {name} does not end")
    return match.start(), end + 3


def connection_span(text, start, end, pin):
    """Start and end of what is inside .PIN( ... ) within one instance."""
    match = re.compile(r"\." + re.escape(pin) + r"\(").search(text, start, end)
    if match is None:
        fail(f"no pin {pin} in the instance at offset {start}")
    depth = 1
    position = match.end()
    while depth:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def replace_bit(text, instance, pin, new_net):
    """Connects bit pin (name[k] or a one-bit pin) of an instance to new_net; returns text and the old net."""
    start, end = instance_span(text, instance)
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    inner_start, inner_end = connection_span(text, start, end, bus.group(1) if bus else pin)
    inside = text[inner_start:inner_end]
    if bus is None:
        return text[:inner_start] + new_net + text[inner_end:], inside.strip()
    if not inside.strip().startswith("{"):
        fail(f"{instance} pin {bus.group(1)} is not a concatenation")
    items = inside.strip()[1:-1].split(",")
    index = len(items) - 1 - int(bus.group(2))
    if index < 0:
        fail(f"{instance} has no {pin}")
    old = items[index].strip()
    items[index] = items[index].replace(old, new_net)
    rebuilt = "{" + ",".join(items) + "}"
    return text[:inner_start] + rebuilt + text[inner_end:], old


def add_cells(text, module, wires, cells):
    """Adds wires and cell instances just before the end of module."""
    match = re.search(r"^module " + re.escape(module) + r"\b.*?^endmodule", text, re.M | re.S)
    if match is None:
        fail(f"no module {module}")
    insert = match.end() - len("endmodule")
    block = "".join(f" wire {wire};\n" for wire in wires) + "".join(cells)
    return text[:insert] + block + text[insert:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--module", required=True)
    sub = parser.add_subparsers(dest="fault", required=True)
    scan = sub.add_parser("tie-scan-enable")
    scan.add_argument("--flop", required=True, help="instance name of the scan flop")
    hold = sub.add_parser("hold-output")
    hold.add_argument("--port", required=True)
    hold.add_argument("--lef", nargs="+", required=True)
    tie = sub.add_parser("tie-pin")
    tie.add_argument("--instance", required=True)
    tie.add_argument("--pin", required=True)
    bypass = sub.add_parser("bypass-select")
    bypass.add_argument("--instance", required=True)
    bypass.add_argument("--pin", required=True)
    bypass.add_argument("--flop", required=True, help="functional flop whose QN drives the pin directly")
    select = sub.add_parser("second-select")
    select.add_argument("--instance", required=True)
    select.add_argument("--pin", required=True)
    select.add_argument("--test-flop", required=True, help="flop whose output the new select takes in test mode")
    select.add_argument("--select-flop", help="flop whose Q selects, in place of test_mode (a BIST active flop)")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    if args.fault == "tie-scan-enable":
        text, old = replace_bit(text, args.flop, "SE", "dft_bad_tie")
        text = add_cells(text, args.module, ["dft_bad_tie"],
                         [" TIELOx1_ASAP7_75t_R dft_bad_tie_cell (.L(dft_bad_tie));\n"])
        note = f"{args.flop} SE taken off {old} and tied low"

    elif args.fault == "hold-output":
        # Walk from the port back through repeaters to the flop that drives it
        try:
            module = netlist.read_verilog(args.source)[args.module]
        except (OSError, KeyError, netlist.NetlistError) as error:
            fail(str(error))
        netlist.expand_pins(module)
        cells = netlist.read_lef_directions(args.lef)
        outputs = {}
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                if cells.get(cell, {}).get(pin) == "OUTPUT":
                    outputs[net] = (name, cell, pin)
        net = args.port
        for _ in range(32):
            if net not in outputs:
                fail(f"nothing drives {net}")
            name, cell, pin = outputs[net]
            if cell.startswith("SDF"):
                break
            if not REPEATER.match(cell):
                fail(f"{args.port} is driven through {cell} {name}, not a repeater")
            net = module.instances[name][1]["A"]
        else:
            fail(f"no flop behind {args.port}")
        own_output = module.instances[name][1]["QN"]
        text, old = replace_bit(text, name, "D", own_output)
        note = f"{name} (behind {args.port}) takes D from its own QN {own_output} instead of {old}"

    elif args.fault == "tie-pin":
        text, old = replace_bit(text, args.instance, args.pin, "dft_bad_tie")
        text = add_cells(text, args.module, ["dft_bad_tie"],
                         [" TIELOx1_ASAP7_75t_R dft_bad_tie_cell (.L(dft_bad_tie));\n"])
        note = f"{args.instance} {args.pin} taken off {old} and tied low"

    elif args.fault == "bypass-select":
        start, end = instance_span(text, args.flop)
        inner_start, inner_end = connection_span(text, start, end, "QN")
        text, old = replace_bit(text, args.instance, args.pin, text[inner_start:inner_end].strip())
        note = f"{args.instance} {args.pin} taken off {old} and driven by {args.flop} past the BIST select"

    else:
        start, end = instance_span(text, args.test_flop)
        inner_start, inner_end = connection_span(text, start, end, "QN")
        test_net = text[inner_start:inner_end].strip()

        # The select and its complement: test_mode, or a flop whose QN is the complement
        if args.select_flop:
            start, end = instance_span(text, args.select_flop)
            inner_start, inner_end = connection_span(text, start, end, "QN")
            select_n = text[inner_start:inner_end].strip()
            select = "dft_bad_inverted"
            inverter = f" INVx1_ASAP7_75t_R dft_bad_inverter (.A({select_n}),\n    .Y({select}));\n"
            label = args.select_flop
        else:
            select = "test_mode"
            select_n = "dft_bad_inverted"
            inverter = f" INVx1_ASAP7_75t_R dft_bad_inverter (.A(test_mode),\n    .Y({select_n}));\n"
            label = "test_mode"

        text, old = replace_bit(text, args.instance, args.pin, "dft_bad_select")
        text = add_cells(text, args.module, ["dft_bad_inverted", "dft_bad_select"], [
            inverter,
            f" AO22x1_ASAP7_75t_R dft_bad_select_cell (.A1({old}),\n    .A2({select_n}),\n"
            f"    .B1({test_net}),\n    .B2({select}),\n    .Y(dft_bad_select));\n",
        ])
        note = f"{args.instance} {args.pin} now behind a second select of {old} and {args.test_flop} on {label}"

    header = f"// Faulty copy made by tests/dft/bad_netlist.py: {note}\n"
    with open(args.out, "w") as handle:
        handle.write(header + text)
    print(f"bad netlist: {args.out}: {note}")


if __name__ == "__main__":
    main()
