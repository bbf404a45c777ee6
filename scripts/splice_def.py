#!/usr/bin/env python3
"""Copy the routed nets of a metal-only ECO into the rewired layout's DEF."""
import argparse
import re
import sys


def fail(text):
    print(f"splice: {text}", file=sys.stderr)
    sys.exit(1)


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if match:
            found[name] = (match.start(1), match.end(1), match.group(1))
    return text, found


def entries(body):
    """Net entries by name, each from its '- name' line to the line ending ';'."""
    result = {}
    order = []
    current = None
    lines = []
    for line in body.splitlines(keepends=True):
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                fail(f"unparsed line in NETS: {line.strip()}")
            current = match.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            result[current] = "".join(lines)
            order.append(current)
            current = None
    if current is not None:
        fail(f"net {current} has no end")
    return result, order


def connections(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wiring_layers(entry):
    """Metal layers and vias named in the routing of one net entry."""
    layers = set()
    vias = set()
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=NEW|\+|;)", entry, re.S):
        layers.add(match.group(1))
        for token in re.findall(r"\)\s*([A-Za-z]\S*)", match.group(2)):
            if token != "RECT":
                vias.add(token)
    return layers, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the release before")
    parser.add_argument("--rewired", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--edits", help="edit list, for the cells that it renames")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [name for name in handle.read().split() if name]
    if not changed:
        fail("no changed nets listed")

    base_text, base = sections(args.base)
    rewired_text, rewired = sections(args.rewired)
    _, routed = sections(args.routed)
    for label, found in (("base", base), ("rewired", rewired), ("routed", routed)):
        if "NETS" not in found or "COMPONENTS" not in found:
            fail(f"the {label} DEF has no NETS or COMPONENTS section")

    # Cells, fill and pins stay exactly as they were; a renamed spare is
    # compared under its old name
    renames = {}
    if args.edits:
        with open(args.edits) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if words[:1] == ["rename"] and len(words) == 3:
                    renames[words[2]] = words[1]

    def component_lines(text):
        lines = []
        for line in text.splitlines():
            match = re.match(r"(\s*- )(\S+)(.*)", line)
            if match and match.group(2) in renames:
                line = match.group(1) + renames[match.group(2)] + match.group(3)
            lines.append(line)
        return sorted(lines)

    if component_lines(base["COMPONENTS"][2]) != component_lines(rewired["COMPONENTS"][2]):
        fail("the COMPONENTS section differs from the base layout")
    for name in ("PINS", "SPECIALNETS"):
        if base.get(name, (0, 0, ""))[2] != rewired.get(name, (0, 0, ""))[2]:
            fail(f"the {name} section differs from the base layout")

    base_nets, _ = entries(base["NETS"][2])
    rewired_nets, order = entries(rewired["NETS"][2])
    routed_nets, _ = entries(routed["NETS"][2])

    changed_set = set(changed)
    for name, entry in rewired_nets.items():
        if name in changed_set:
            continue
        if base_nets.get(name) != entry:
            fail(f"net {name} is not in the change list but differs from the base layout")

    layer_changes = {}
    for name in changed:
        if name not in rewired_nets or name not in routed_nets:
            fail(f"net {name} is missing from the rewired or routed DEF")
        if connections(rewired_nets[name]) != connections(routed_nets[name]):
            fail(f"net {name} has other pins in the routed DEF")
        if "ROUTED" not in routed_nets[name]:
            fail(f"net {name} has no routing")
        old_layers, old_vias = wiring_layers(base_nets.get(name, ""))
        new_layers, new_vias = wiring_layers(routed_nets[name])
        for layer in old_layers | new_layers | old_vias | new_vias:
            layer_changes.setdefault(layer, set()).add(name)
        rewired_nets[name] = routed_nets[name]

    body = "".join(rewired_nets[name] for name in order)
    start, end, _ = rewired["NETS"]
    with open(args.out, "w") as handle:
        handle.write(rewired_text[:start] + body + rewired_text[end:])

    with open(args.report, "w") as handle:
        handle.write(f"nets_spliced {len(changed)}\n")
        for layer in sorted(layer_changes):
            handle.write(f"layer {layer} {len(layer_changes[layer])} nets\n")
            print(f"layer {layer}: {len(layer_changes[layer])} changed nets with wires there before or after")
    print(f"splice: {len(changed)} nets routed, {len(order) - len(changed)} kept as in the base layout, "
          f"{len(renames)} cells renamed")


if __name__ == "__main__":
    main()
