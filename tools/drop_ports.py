#!/usr/bin/env python3
"""Copies a flat gate netlist with some output ports turned into inner wires, for an equivalence
check that leaves them out (scan outputs, which the RTL ties low)."""
import re
import sys

netlist, ports = sys.argv[1], sys.argv[2:]
text = open(netlist).read()
for port in ports:
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{netlist}: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{netlist}: no output declaration of {port}")
sys.stdout.write(text)
