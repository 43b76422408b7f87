#!/usr/bin/env python3
"""Counts the test-select cells on every functional path to or from an SRAM pin.

A test-select cell is one at which a test control takes the path away from its
function. Constants are propagated in three values, with every flop, port and
macro output unknown, once with all controls functional and once for each
control alone at its test value. A cell counts when, with one control at its
test value, its output no longer follows the path's input, while it does with
all controls functional. A cell that only merges the test data in is therefore
not counted, and a scan flop's own multiplexer counts at its D pin. Paths that
start or end in a BIST controller carry test data and are left out.
"""

import argparse
import collections
import gzip
import itertools
import re
import sys

import netlist

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"sram select: {message}")
    sys.exit(1)


# Liberty functions

def parse_function(text, where):
    """Liberty function of sums of products, as a callable on a dict of pin values."""
    items = re.findall(r"[A-Za-z_]\w*|[!*+^()01]|\S", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take() if peek() is not None else None
        if item == "!":
            inner = primary()
            return lambda values: 1 - inner(values)
        if item == "(":
            inner = sum_of_terms()
            if take() != ")":
                raise ValueError
            return inner
        if item in ("0", "1"):
            return lambda values, constant=int(item): constant
        if item is not None and re.fullmatch(r"[A-Za-z_]\w*", item):
            return lambda values, pin=item: values[pin]
        raise ValueError

    def product():
        factors = [primary()]
        while peek() in ("*", "^"):
            operator = take()
            right = primary()
            if operator == "*":
                factors.append(right)
            else:
                left = factors.pop()
                factors.append(lambda values, a=left, b=right: a(values) ^ b(values))
        return lambda values: int(all(factor(values) for factor in factors))

    def sum_of_terms():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return lambda values: int(any(term(values) for term in terms))

    try:
        result = sum_of_terms()
        if peek() is not None:
            raise ValueError
    except (ValueError, IndexError):
        fail(f"cannot read the function {text!r} of {where}")
    return result


def read_liberty_functions(paths):
    """Cell name -> {output pin: function}; every function is read at once, so a bad one fails early."""
    cells = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(str(error))
        cell = None
        pin = None
        output = False
        for line in text.splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                pin = None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                output = False
                continue
            if re.match(r"\s*direction\s*:\s*output", line):
                output = True
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin and output:
                cells[cell][pin] = parse_function(found.group(1), f"{cell}/{pin}")
    if not cells:
        fail(f"no cell functions in {' '.join(paths)}")
    return cells


class Design:
    def __init__(self, args):
        cells = netlist.read_lef_directions(args.lef)
        self.directions = {cell: {netlist.lef_pin(pin): d for pin, d in pins.items()} for cell, pins in cells.items()}
        self.blocks = set()
        for path in args.block:
            for name, module in netlist.read_verilog(path).items():
                self.directions[name] = {pin: d.upper() for pin, d in module.ports.items()}
                self.blocks.add(name)
        self.functions = read_liberty_functions(args.liberty)
        self.tables = {}

        modules = netlist.read_verilog(args.netlist)
        if args.top not in modules:
            fail(f"no module {args.top} in {args.netlist}")
        self.module = modules[args.top]
        netlist.expand_pins(self.module)
        self.macro = re.compile(args.macros)
        self.bist = re.compile(args.bist)
        self.active = re.compile(args.active)

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.module.instances.items():
            if cell not in self.directions:
                fail(f"no pin directions for cell {cell} ({name})")
            for pin, net in pins.items():
                direction = self.directions[cell].get(pin)
                if direction is None:
                    fail(f"cell {cell} has no pin {pin} ({name})")
                if net.startswith("1'b"):
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.module.instances[name][0]

    def pins(self, name):
        return self.module.instances[name][1]

    def is_boundary(self, cell):
        return bool(SEQUENTIAL.match(cell)) or bool(self.macro.match(cell)) or cell in self.blocks

    def inputs(self, name):
        cell, pins = self.module.instances[name]
        return {pin: net for pin, net in pins.items() if self.directions[cell][pin] == "INPUT"}

    def origin(self, net):
        """The net that a chain of buffers repeats."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name, out_pin = self.driver[net]
            cell, pins = self.module.instances[name]
            if self.is_boundary(cell):
                break
            inputs = [pin for pin, d in self.directions[cell].items() if d == "INPUT"]
            if len(inputs) != 1 or self.table(cell, out_pin)[1] != (0, 1):
                break
            net = pins[inputs[0]]
        return net

    def table(self, cell, out_pin):
        """Input pins in order and the truth table of one output, as a tuple indexed by the input bits."""
        key = (cell, out_pin)
        if key not in self.tables:
            base = THRESHOLD.sub("_ASAP7_75t_R", cell)
            function = self.functions.get(base, {}).get(out_pin)
            if function is None:
                fail(f"no function for {cell} pin {out_pin}")
            order = sorted(pin for pin, d in self.directions[cell].items() if d == "INPUT")
            rows = []
            for bits in itertools.product((0, 1), repeat=len(order)):
                try:
                    rows.append(function(dict(zip(order, bits))))
                except KeyError as error:
                    fail(f"{base}/{out_pin} names {error}, which is not an input")
            self.tables[key] = (order, tuple(rows))
        return self.tables[key]


class Ternary:
    """Constants of one mode, propagated from the given nets through combinational cells; absent means unknown."""

    def __init__(self, design, start):
        self.design = design
        self.value = {}
        self.memo = {}
        work = collections.deque()
        for net, value in start.items():
            self.value[net] = value
            work.append(net)
        for name, (cell, pins) in design.module.instances.items():
            if design.is_boundary(cell):
                continue
            if any(net.startswith("1'b") for net in pins.values()) or not self.inputs_of(name):
                work.extend(self.evaluate(name))
        while work:
            net = work.popleft()
            for load, _ in design.loads.get(net, ()):
                if not design.is_boundary(design.cell(load)):
                    work.extend(self.evaluate(load))

    def net_value(self, net):
        if net.startswith("1'b"):
            return int(net[-1])
        return self.value.get(net)

    def inputs_of(self, name):
        return self.design.inputs(name)

    def evaluate(self, name):
        design = self.design
        cell, pins = design.module.instances[name]
        changed = []
        for out_pin, out_net in pins.items():
            if design.directions[cell][out_pin] != "OUTPUT" or out_net.startswith("1'b") or out_net in self.value:
                continue
            order, rows = design.table(cell, out_pin)
            if any(pin not in pins for pin in order):
                fail(f"{name} ({cell}) has an unconnected input")
            values = tuple(self.net_value(pins[pin]) for pin in order)
            result = self.resolve(rows, values)
            if result is not None:
                self.value[out_net] = result
                changed.append(out_net)
        return changed

    def resolve(self, rows, values):
        key = (rows, values)
        if key in self.memo:
            return self.memo[key]
        unknown = [index for index, value in enumerate(values) if value is None]
        seen = set()
        for fill in itertools.product((0, 1), repeat=len(unknown)):
            bits = list(values)
            for index, bit in zip(unknown, fill):
                bits[index] = bit
            seen.add(rows[int("".join(map(str, bits)) or "0", 2)])
            if len(seen) > 1:
                break
        result = seen.pop() if len(seen) == 1 else None
        self.memo[key] = result
        return result


def passes(rows, order, values, path_pins):
    """Whether the output can follow the path, given the other inputs' values (None for unknown).

    Every pin on the path net toggles together, because synthesis ties some
    complex cells' inputs to one net. Layout may feed those pins through
    separate buffers, so pins count as one net when their buffers repeat it.
    """
    toggled = [order.index(pin) for pin in path_pins]
    unknown = [k for k, value in enumerate(values) if value is None and k not in toggled]
    for fill in itertools.product((0, 1), repeat=len(unknown)):
        bits = list(values)
        for k, bit in zip(unknown, fill):
            bits[k] = bit
        for k in toggled:
            bits[k] = 0
        low = rows[int("".join(map(str, bits)), 2)]
        for k in toggled:
            bits[k] = 1
        if rows[int("".join(map(str, bits)), 2)] != low:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks, for their pin directions")
    parser.add_argument("--macros", default=r"^fakeram")
    parser.add_argument("--bist", default=r"(^|[.\\])u_(\w+_)?bist\.",
                        help="instance names of the BIST controllers' flops")
    parser.add_argument("--active", default=r"(^|[.\\])u_(\w+_)?bist\.active\$",
                        help="instance names of the controllers' active flops")
    parser.add_argument("--control-ports", nargs="+", default=["test_mode", "scan_en"])
    parser.add_argument("--expect-macros", type=int, required=True)
    parser.add_argument("--expect-active", type=int, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        design = Design(args)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))
    module = design.module

    # Controls: the test ports at 1, and each active flop at 1, which its QN carries as 0
    controls = []
    for port in args.control_ports:
        if port not in module.ports:
            fail(f"no port {port}")
        controls.append((port, port, 0, 1))
    for name, (cell, pins) in module.instances.items():
        if design.active.search(name):
            if "QN" not in pins:
                fail(f"active flop {name} has no QN")
            controls.append((name, pins["QN"], 1, 0))
    active_count = len(controls) - len(args.control_ports)
    if active_count != args.expect_active:
        fail(f"{active_count} active flops match {args.active!r}, expected {args.expect_active}")
    macros = sorted(name for name, (cell, _) in module.instances.items() if design.macro.match(cell))
    if len(macros) != args.expect_macros:
        fail(f"{len(macros)} macros, expected {args.expect_macros}")

    functional = Ternary(design, {net: off for _, net, off, _ in controls})
    modes = {}
    for source, net, off, on in controls:
        start = {other: other_off for _, other, other_off, _ in controls}
        start[net] = on
        modes[source] = Ternary(design, start)

    select_cache = {}

    def select_of(name, out_pin, pin):
        """The control for which this cell is a test select on the path through pin, or None."""
        key = (name, out_pin, pin)
        if key in select_cache:
            return select_cache[key]
        cell, pins = module.instances[name]
        order, rows = design.table(cell, out_pin)
        path_pins = [p for p in order if design.origin(pins[p]) == design.origin(pins[pin])]
        base = tuple(functional.net_value(pins[p]) for p in order)
        found = None
        for source, mode in modes.items():
            values = tuple(mode.net_value(pins[p]) for p in order)
            if values == base:
                continue
            if not passes(rows, order, values, path_pins):
                found = source
                break
        select_cache[key] = found
        return found

    def functional_arc(name, out_pin, pin):
        cell, pins = module.instances[name]
        order, rows = design.table(cell, out_pin)
        path_pins = [p for p in order if design.origin(pins[p]) == design.origin(pins[pin])]
        return passes(rows, order, tuple(functional.net_value(pins[p]) for p in order), path_pins)

    def scan_select(name):
        """The control that turns a scan flop's D away, if its SE is test-controlled."""
        enable = design.pins(name).get("SE")
        if enable is None or functional.net_value(enable) != 0:
            return None
        for source, mode in modes.items():
            if mode.net_value(enable) == 1:
                return source
        return None

    sys.setrecursionlimit(1000000)

    # Fan-in: most select cells on a path from a functional start point to each net
    backward = {}
    on_stack = set()

    def fan_in(net):
        if net in backward:
            return backward[net]
        if net.startswith("1'b") or functional.net_value(net) is not None:
            backward[net] = None
            return None
        if net not in design.driver:
            backward[net] = (0, [net]) if net in module.ports else None
            return backward[net]
        name, out_pin = design.driver[net]
        cell = design.cell(name)
        if design.is_boundary(cell):
            result = None if design.bist.search(name) else (0, [name])
            backward[net] = result
            return result
        if net in on_stack:
            fail(f"combinational loop through {net}")
        on_stack.add(net)
        result = None
        for pin, source in design.inputs(name).items():
            if not functional_arc(name, out_pin, pin):
                continue
            before = fan_in(source)
            if before is None:
                continue
            control = select_of(name, out_pin, pin)
            count = before[0] + int(control is not None)
            if result is None or count > result[0]:
                label = f" select on {control}" if control else ""
                result = (count, before[1] + [f"{name} ({cell}){label}"])
        on_stack.discard(net)
        backward[net] = result
        return result

    # Fan-out: most select cells on a path from each net to a functional end point
    forward = {}

    def fan_out(net):
        if net in forward:
            return forward[net]
        if net in on_stack:
            fail(f"combinational loop through {net}")
        if functional.net_value(net) is not None:
            forward[net] = None
            return None
        on_stack.add(net)
        result = None
        if net in module.ports and module.ports[net] == "output":
            result = (0, [net])
        for name, pin in design.loads[net]:
            cell = design.cell(name)
            if design.is_boundary(cell):
                if design.bist.search(name) or pin in ("SI", "SE", "CLK") or design.macro.match(cell):
                    continue
                control = scan_select(name) if SEQUENTIAL.match(cell) and pin == "D" else None
                label = f" scan select on {control}" if control else ""
                candidate = (int(control is not None), [f"{name}/{pin} ({cell}){label}"])
            else:
                candidate = None
                for out_pin, out_net in design.pins(name).items():
                    if design.directions[cell][out_pin] != "OUTPUT" or not functional_arc(name, out_pin, pin):
                        continue
                    after = fan_out(out_net)
                    if after is None:
                        continue
                    control = select_of(name, out_pin, pin)
                    count = after[0] + int(control is not None)
                    if candidate is None or count > candidate[0]:
                        label = f" select on {control}" if control else ""
                        candidate = (count, [f"{name} ({cell}){label}"] + after[1])
            if candidate is not None and (result is None or candidate[0] > result[0]):
                result = candidate
        on_stack.discard(net)
        forward[net] = result
        return result

    rows = []
    worst = (None, None)
    failing = []
    unselected = []
    histogram = collections.Counter()
    traced = 0
    for name in macros:
        cell = design.cell(name)
        groups = collections.OrderedDict()
        for pin, net in sorted(design.pins(name).items()):
            direction = design.directions[cell][pin]
            if pin == "clk":
                continue
            if net.startswith("1'b"):
                fail(f"{name}/{pin} is tied to a constant")
            path = fan_in(net) if direction == "INPUT" else fan_out(net)
            traced += 1
            bus = re.sub(r"\[\d+\]$", "", pin)
            count = -1 if path is None else path[0]
            histogram[count] += 1
            group = groups.setdefault(bus, {"pins": 0, "max": -1, "over": 0, "path": None, "pin": None})
            group["pins"] += 1
            if count > 1:
                group["over"] += 1
                failing.append(f"{name}/{pin} {count}")
            if direction == "INPUT" and count < 1:
                unselected.append(f"{name}/{pin}")
            if count > group["max"]:
                group["max"] = count
                group["path"] = path
                group["pin"] = pin
            if path is not None and (worst[0] is None or count > worst[0][0]):
                worst = (path, f"{name}/{pin}")
        for bus, group in groups.items():
            rows.append((name, cell, bus, group))

    with open(args.report, "w") as out:
        out.write("# Test-select cells on functional paths to and from SRAM pins\n")
        out.write(f"# controls: {', '.join(source for source, _, _, _ in controls)}\n")
        out.write(f"{'macro':<40} {'pin':<10} {'bits':>5} {'most':>5} {'over 1':>7}\n")
        for name, cell, bus, group in rows:
            most = "none" if group["max"] < 0 else str(group["max"])
            out.write(f"{name:<40} {bus:<10} {group['pins']:>5} {most:>5} {group['over']:>7}\n")
        for name, cell, bus, group in rows:
            if group["max"] >= 1:
                out.write(f"\nworst path of {name}/{group['pin']} ({group['max']} select cells):\n")
                for step in group["path"][1]:
                    out.write(f"  {step}\n")
        if failing:
            out.write("\npins over 1:\n")
            for line in failing:
                out.write(f"  {line}\n")

    constants = sum(len(mode.value) for mode in modes.values())
    print(f"sram select: {len(macros)} macros, {traced} pins traced, {len(controls)} test controls, "
          f"{len(functional.value)} nets constant in functional mode, {constants} in the test modes")
    spread = ", ".join(f"{'no functional path' if count < 0 else count}: {pins}" for count, pins in sorted(histogram.items()))
    print(f"sram select: pins by most select cells on a path ({spread})")
    if worst[0] is not None:
        print(f"sram select: most select cells on one path {worst[0][0]}, at {worst[1]}")
    for line in failing[:10]:
        print(f"sram select: over 1 at {line}")
    # Every input has its BIST select, so a path without one means the trace missed it
    for line in unselected[:10]:
        print(f"sram select: no test select found in front of {line}")
    if unselected:
        print(f"sram select: FAIL {len(unselected)} macro inputs show no test select, either bypassed or not seen by the trace")
        sys.exit(1)
    if failing:
        print(f"sram select: FAIL {len(failing)} pins have a path with more than one test-select cell (report {args.report})")
        sys.exit(1)
    print("sram select: PASS no path to or from an SRAM pin has more than one test-select cell")


if __name__ == "__main__":
    main()
