#!/usr/bin/env python3
"""Writes the frozen view of a final DEF: its outline, pins, macros and the M8/V8/M9 power mesh."""
import argparse
import re
import sys

KEPT_LAYERS = ("M8", "V8", "M9")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--source", required=True, help="name of the layout, for the file's first line")
parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros to keep")
parser.add_argument("--out", required=True)
args = parser.parse_args()

header = []
vias = {}
pins = []
macros = []
special = []
section = None
via_name = None
with open(args.def_file) as source:
    for line in source:
        word = line.split()[0] if line.strip() else ""
        if section is None:
            if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW"):
                header.append(line)
            elif word in ("VIAS", "PINS", "COMPONENTS", "SPECIALNETS"):
                section = word
            continue
        if word == "END" and line.split()[1] == section:
            section = None
            continue
        if section == "VIAS":
            if word == "-":
                via_name = line.split()[1]
                vias[via_name] = []
            vias[via_name].append(line)
        elif section == "PINS":
            pins.append(line)
        elif section == "COMPONENTS":
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and fields[2] in args.macros:
                if not line.rstrip().endswith(";"):
                    sys.exit(f"layout_view: macro {fields[1]} spans lines in {args.def_file}")
                macros.append(line)
        elif section == "SPECIALNETS":
            special.append(line)

# Special nets: keep each net's wires on the kept layers, and the vias
# that reach them, which a lower layer's wire places
def via_layers(name):
    text = " ".join(vias.get(name, []))
    match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    return set(match.groups()) if match else set()


nets = []
net = None
used_vias = set()
for line in special:
    fields = line.split()
    if fields and fields[0] == "-":
        net = {"head": line.rstrip().rstrip(";").rstrip(), "wires": []}
        nets.append(net)
        continue
    match = re.match(r"\s*(\+ ROUTED|NEW)\s+(\S+)\s+(.*)", line)
    if not match:
        continue
    body = match.group(3).rstrip().rstrip(";").rstrip()
    via = re.search(r"\)\s+([^\s()]+)$", body)
    if via and via_layers(via.group(1)) & set(KEPT_LAYERS):
        used_vias.add(via.group(1))
        net["wires"].append(f"{match.group(2)} {body}")
    elif not via and match.group(2) in KEPT_LAYERS:
        net["wires"].append(f"{match.group(2)} {body}")
nets = [net for net in nets if net["wires"]]
missing = used_vias - set(vias)
if not header or not pins or not macros or not nets:
    sys.exit(f"layout_view: no outline, pins, macros or mesh in {args.def_file}")
if missing:
    sys.exit(f"layout_view: vias {sorted(missing)} are not defined in {args.def_file}")

with open(args.out, "w") as out:
    out.write(f"# Frozen view of {args.source}: outline, pins, macros and the M8/V8/M9 power mesh.\n")
    out.write(f"# Written by scripts/layout_view.py from its final DEF; do not edit.\n")
    out.writelines(header)
    out.write(f"VIAS {len(used_vias)} ;\n")
    for name in sorted(used_vias):
        out.writelines(vias[name])
    out.write("END VIAS\n")
    out.write(f"COMPONENTS {len(macros)} ;\n")
    out.writelines(macros)
    out.write("END COMPONENTS\n")
    out.write(f"PINS {sum(1 for line in pins if line.split()[:1] == ['-'])} ;\n")
    out.writelines(pins)
    out.write("END PINS\n")
    out.write(f"SPECIALNETS {len(nets)} ;\n")
    for net in nets:
        out.write(net["head"] + "\n")
        for index, wire in enumerate(net["wires"]):
            out.write(("  + ROUTED " if index == 0 else "    NEW ") + wire + "\n")
        out.write("  ;\n")
    out.write("END SPECIALNETS\nEND DESIGN\n")
