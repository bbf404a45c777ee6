#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")

netlist, target = sys.argv[1], sys.argv[2]
text = open(netlist).read()

drivers = {}
macros = []
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
    for pin in ("Y", "GCLK"):
        if pin in pins:
            drivers[pins[pin]] = (master, pins)
    if master == "fakeram_256x64":
        macros.append((match, pins))

# The first balance memory whose clock comes from a clock gate, through
# buffers of the tree
for match, pins in macros:
    net = pins["clk"]
    while net in drivers and re.match(r"(BUF|HB)", drivers[net][0]):
        net = drivers[net][1]["A"]
    if net in drivers and drivers[net][0].startswith("ICG"):
        source = drivers[net][1]["CLK"]
        break
else:
    sys.exit("no balance memory behind a clock gate")

start, end = match.span(3)
body = re.sub(r"\.clk\([^()]*\)", f".clk({source})", text[start:end])
open(target, "w").write(text[:start] + body + text[end:])
print(match.group(2).lstrip("\\"), "clk")
