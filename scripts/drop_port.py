#!/usr/bin/env python3
"""Netlist without one output port

Copies a flat Verilog netlist without one output port of its module. The
port's nets stay as wires, so the cells that drove it are still read.
"""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_port.py PORT IN.v OUT.v")
port, source, target = sys.argv[1:]
text = open(source).read()

header_end = text.index(");")
header = text[:header_end]
dropped = re.sub(r",\s*\b%s\b" % re.escape(port), "", header, count=1)
if dropped == header:
    sys.exit("drop_port.py: %s is not in the port list of %s" % (port, source))

body, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+%s\s*;" % re.escape(port),
                      lambda m: "wire%s %s;" % (m.group(1) or "", port), text[header_end:], count=1)
if count != 1:
    sys.exit("drop_port.py: no output declaration of %s in %s" % (port, source))

open(target, "w").write(dropped + body)
print("drop_port.py: %s taken off %s" % (port, target))
