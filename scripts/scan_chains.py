#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
VT_NAME = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")

SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(text):
    print(f"scan_chains: {text}", file=sys.stderr)
    sys.exit(1)


# NETLIST
def read_netlist(path):
    text = path.read_text()
    instances = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        if master == "module":
            continue
        name = name.strip()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            pins[pin] = net
            if net:
                loads.setdefault(net, []).append((name, pin))
        instances[name] = (master, pins)
    if not instances:
        fail(f"no cells in {path}")
    return instances, loads


# CHAIN TRACE
# From a net, through buffers and inverters, to the scan inputs and scan
# outputs it reaches, each with the inversion on the way.
def next_stops(net, instances, loads, ports):
    stops = []
    seen = set()
    queue = deque([(net, 0)])
    while queue:
        net, inverted = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            stops.append(("port", net, inverted))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", name, inverted))
            elif REPEATER.match(master) and pin == "A" and pins.get("Y"):
                queue.append((pins["Y"], inverted ^ bool(INVERTER.match(master))))
    return stops


def trace(chain, instances, loads, ports, owner):
    net = f"scan_in[{chain}]"
    if net not in loads:
        fail(f"scan_in[{chain}] drives nothing")
    inverted = 0
    length = 0
    while True:
        stops = next_stops(net, instances, loads, ports)
        if len(stops) != 1:
            where = f"after {length} flops" if length else "at its input"
            fail(f"chain {chain} reaches {len(stops)} scan inputs or outputs {where}")
        kind, name, flipped = stops[0]
        inverted ^= flipped
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {name}")
            return length, inverted
        if name in owner:
            fail(f"flop {name} is on chains {owner[name]} and {chain}")
        owner[name] = chain
        length += 1
        # The scan flops have only QN, so every stage inverts
        inverted ^= 1
        net = instances[name][1].get("QN", "")
        if not net:
            fail(f"chain {chain} stops at {name}, whose QN is open")


# CELL MODELS
# The kit models RVT cells only. LVT and SLVT cells share their function, so
# each gets a module of its own name around the RVT model.
def read_models(folder):
    ports = {}
    for path in sorted(folder.glob("asap7sc7p5t_*.v")):
        for name, port_list, body in MODULE.findall(path.read_text()):
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in port_list.split(",") if port.strip()]
            ports[name] = [(port, directions.get(port)) for port in order]
    if not ports:
        fail(f"no cell models in {folder}")
    return ports


def write_wrappers(masters, models, path):
    lines = ["`timescale 1ns / 10ps", ""]
    missing = []
    for master in sorted(masters):
        match = VT_NAME.match(master)
        if not match:
            continue
        base = match.group(1) + "R"
        if base not in models or any(direction is None for _, direction in models[base]):
            missing.append(master)
            continue
        ports = models[base]
        lines.append(f"module {master} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {base} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        fail(f"no RVT model for {', '.join(missing[:10])}")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        fail(f"no netlist {arguments.netlist}")
    instances, loads = read_netlist(arguments.netlist)
    ports = {f"scan_out[{chain}]" for chain in range(arguments.chains)}

    # CHAINS
    owner = {}
    table = []
    for chain in range(arguments.chains):
        length, inverted = trace(chain, instances, loads, ports, owner)
        table.append((length, inverted))
    # Spare flops join no chain until a fix takes them into use
    flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    spares = [name for name in flops if name.startswith("spare_") and name not in owner]
    outside = [name for name in flops if name not in owner and not name.startswith("spare_")]
    if outside:
        fail(f"{len(outside)} scan flops are on no chain, such as {outside[0]}")
    lengths = [length for length, _ in table]
    if max(lengths) - min(lengths) > 1:
        fail(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced")

    # WRITE
    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "chains.hex", "w") as channel:
        for length, inverted in table:
            channel.write(f"{(inverted << 31) | length:08x}\n")
    masters = {master for master, _ in instances.values()}
    write_wrappers(masters, read_models(arguments.models), arguments.out / "vt_cells.v")
    inverting = sum(inverted for _, inverted in table)
    print(f"{len(flops) - len(spares)} scan flops on {arguments.chains} chains of {min(lengths)} to {max(lengths)}, "
          f"{inverting} chains inverting; {len(spares)} spare flops on none")


if __name__ == "__main__":
    main()
