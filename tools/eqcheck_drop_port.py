#!/usr/bin/env python3
"""Copy a netlist with one output port of its top turned into an inner wire, for eqcheck.

usage: eqcheck_drop_port.py NETLIST TOP PORT OUT
"""
import re
import sys

netlist, top, port, out = sys.argv[1:5]
text = open(netlist).read()

header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
found = header.search(text)
if not found:
    sys.exit(f"{netlist}: no header of module {top}")
ports = [name.strip() for name in found.group(2).split(",")]
if ports.count(port) != 1:
    sys.exit(f"{netlist}: port {port} is not in the header of {top} exactly once")
ports.remove(port)
text = text[:found.start(2)] + ", ".join(ports) + text[found.end(2):]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text)
if count != 1:
    sys.exit(f"{netlist}: {count} output declarations of {port}, expected one")

open(out, "w").write(text)
