#!/usr/bin/env python3
"""Copies a flat gate netlist with some output ports turned into inner wires, for an equivalence
check that leaves them out (scan outputs, which the RTL ties low). --pin INSTANCE.PIN=EXPRESSION
connects a macro's input as the RTL does, for the scan inputs of the tiles, which the stitch feeds
from lockup latches and which the check holds off."""
import re
import sys

arguments = sys.argv[1:]
pins = []
while "--pin" in arguments:
    index = arguments.index("--pin")
    pins.append(arguments[index + 1])
    del arguments[index:index + 2]
netlist, ports = arguments[0], arguments[1:]
text = open(netlist).read()
for pin in pins:
    target, expression = pin.split("=", 1)
    instance, name = target.rsplit(".", 1)
    cell = re.search(r"\n\s*\S+\s+%s\s*\((.*?)\);" % re.escape(instance), text, re.S)
    if not cell:
        sys.exit(f"{netlist}: no instance {instance}")
    body, count = re.subn(r"\.%s\s*\((?:[^()]|\{[^}]*\})*?\)" % re.escape(name), f".{name}({expression})", cell.group(1), count=1)
    if count != 1:
        sys.exit(f"{netlist}: instance {instance} has no pin {name}")
    text = text[:cell.start(1)] + body + text[cell.end(1):]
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
