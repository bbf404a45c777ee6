#!/usr/bin/env python3
"""Splits sign-off's workload power of a layout by kind of cell, and gives the SRAM ports' and clock gates' duty."""
import argparse
import collections
import json
import pathlib
import re
import sys

MACRO_CLOCKS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
parser.add_argument("--limits", required=True, help="limits file, for the macros' fixed power")
parser.add_argument("--clock", default="clk")
args = parser.parse_args()
folder = pathlib.Path(args.signoff)


def fail(message):
    sys.exit(f"power_split: {message}")


# SIGN-OFF FIGURES
report = json.loads((folder / "report.json").read_text())
figures = report.get("figures", {})
names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
missing = [name for name in names if name not in figures]
if missing:
    fail(f"no {', '.join(missing)} in {folder / 'report.json'}")
period_ns = None
for line in (folder / "power" / "mode.sdc").read_text().splitlines():
    found = re.match(r"create_clock .*-period\s+([\d.]+)", line)
    if found:
        period_ns = float(found.group(1)) / (1000.0 if float(found.group(1)) > 50 else 1.0)
if period_ns is None:
    fail("no clock period in the power run's SDC")

# NETLIST
# Instance, master and pin connections of the flat final netlist
instances = {}
text = pathlib.Path(args.netlist).read_text()
for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = found.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    instances[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\").strip() for pin, net in pins.items()})
if not instances:
    fail(f"no instances in {args.netlist}")

drivers = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if pin in ("Y", "GCLK", "QN", "Q") or (pin.startswith(("rd_out", "rdata_out"))):
            drivers[net] = (name, pin)


def is_buffer(master):
    return re.match(r"(BUF|INV|CKINV)", master) is not None


def clock_source(net, depth=0):
    """The clock gate or port at the root of a clock net, through buffers and inverters."""
    while depth < 64:
        driver = drivers.get(net)
        if driver is None:
            return net
        name, pin = driver
        master, pins = instances[name]
        if master.startswith("ICG"):
            return name
        if not is_buffer(master):
            return None
        net = pins.get("A")
        depth += 1
    return None


# KINDS OF CELL
flop_gated = {}
flop_sources = collections.Counter()
gate_flops = collections.Counter()
for name, (master, pins) in instances.items():
    if re.match(r"(SDF|DFF|DHL|DLL)", master) and "CLK" in pins:
        source = clock_source(pins["CLK"])
        flop_sources["gated" if source in instances else "free"] += 1
        flop_gated[name] = source in instances
        if source in instances:
            gate_flops[source] += 1

# Tree cells are the buffers and inverters whose output reaches a clock pin
# through buffers and inverters alone.
loads = collections.defaultdict(list)
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if pin in ("A", "CLK", "clk", "rclk", "wclk"):
            loads[net].append((name, pin))
tree = set()
frontier = [net for name, (master, pins) in instances.items() for pin, net in pins.items()
            if pin in ("CLK", "clk", "rclk", "wclk")]
seen = set()
while frontier:
    net = frontier.pop()
    if net in seen:
        continue
    seen.add(net)
    driver = drivers.get(net)
    if driver is None:
        continue
    name, pin = driver
    master, pins = instances[name]
    if is_buffer(master) and pin == "Y":
        tree.add(name)
        frontier.append(pins.get("A"))
    elif master.startswith("ICG"):
        frontier.append(pins.get("CLK"))

power = collections.defaultdict(float)
flop_power = collections.defaultdict(float)
free_flops = []
leakage_by_vt = collections.defaultdict(float)
macro_power = {}
count = collections.Counter()
rows = 0
with open(folder / "power" / "instances.tsv") as table:
    next(table)
    for line in table:
        name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        rows += 1
        total = float(total)
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            kind = "fill, tap and decap"
        elif master.startswith("fake"):
            kind = "SRAM macros (Liberty)"
            macro_power[name] = (master, float(internal), float(switching), float(leakage), total)
        elif master.startswith("ICG"):
            kind = "clock gates"
        elif name in tree:
            kind = "clock tree buffers"
        elif re.match(r"(SDF|DFF|DHL|DLL)", master):
            kind = "flops"
        else:
            kind = "other logic"
        power[kind] += total
        count[kind] += 1
        if kind == "flops":
            flop_power["gated" if flop_gated.get(name) else "free"] += total
            if not flop_gated.get(name):
                free_flops.append((name, total))
        vt = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if vt:
            leakage_by_vt[vt.group(1)] += float(leakage)
if not rows:
    fail("no rows in power/instances.tsv")

limits_mw = {}
for line in pathlib.Path(args.limits).read_text().splitlines():
    found = re.match(r"^(fake\w+)\s*=\s*([\d.]+)", line)
    if found:
        limits_mw[found.group(1)] = float(found.group(2))
fixed = sum(limits_mw.get(master, 0.0) for master, *_ in macro_power.values())

# ACTIVITY
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
with open(folder / "activity" / "activity.tcl") as source:
    for line in source:
        found = pattern.match(line)
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
if not activity:
    fail("no activity in activity/activity.tcl")
clock_rate = activity.get(args.clock, (None,))[0]
if not clock_rate:
    fail(f"no activity on {args.clock}")


def pin_activity(instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        fail(f"no activity on {key}")
    return activity[key]


# REPORT
print(f"Sign-off run {folder}: {figures['power_mw']:.1f} mW over {figures['workload_ns']:.0f} ns "
      f"at a period of {period_ns * 1000:.1f} ps")
print()
print("Split by sign-off (mW)")
for name in names[1:-1]:
    print(f"  {name[:-9]:16s} {figures[name]:7.2f}")
print()
print(f"{'Kind':28s} {'cells':>7s} {'mW':>8s}")
for kind in ("SRAM macros (Liberty)", "clock tree buffers", "clock gates", "flops", "other logic", "fill, tap and decap"):
    print(f"{kind:28s} {count[kind]:7d} {1000 * power[kind]:8.2f}")
print(f"{'SRAM fixed power (limits)':28s} {len(macro_power):7d} {fixed:8.2f}")
print(f"{'total':28s} {sum(count.values()):7d} {1000 * sum(power.values()) + fixed:8.2f}")
print()
print(f"{'SRAM port':64s} {'mW':>6s} {'duty':>7s} {'clock edges/cycle':>18s}")
cycles_per_s = clock_rate / 2
for name in sorted(macro_power, key=lambda item: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", item)]):
    master, internal, switching, leakage, total = macro_power[name]
    for clock_pin, enable_pin in MACRO_CLOCKS.items():
        if f"{name}.{clock_pin}" not in activity:
            continue
        duty = pin_activity(name, enable_pin)[1]
        edges = pin_activity(name, clock_pin)[0] / 2 / cycles_per_s
        print(f"{name + '/' + clock_pin:64s} {1000 * total:6.2f} {duty:7.3f} {edges:18.3f}")
print()
flops = sum(flop_sources.values())
print(f"Flops behind a clock gate: {flop_sources['gated']} of {flops} ({100.0 * flop_sources['gated'] / flops:.1f}%)")
print(f"{'Clock gate':64s} {'flops':>6s} {'enable duty':>12s}")
gates = sorted(name for name, (master, pins) in instances.items() if master.startswith("ICG"))
for gate in gates:
    print(f"{gate:64s} {gate_flops[gate]:6d} {pin_activity(gate, 'ENA')[1]:12.3f}")

# LEVERS
# The most each lever can save on this activity. A macro clock pin takes a
# fixed energy per edge, so gating it to its accesses leaves the duty's
# share of the internal power that its edges take now.
gating = 0.0
for name, (master, internal, switching, leakage, total) in macro_power.items():
    ports = [pin for pin in MACRO_CLOCKS if f"{name}.{pin}" in activity]
    for clock_pin in ports:
        duty = pin_activity(name, MACRO_CLOCKS[clock_pin])[1]
        edges = pin_activity(name, clock_pin)[0] / 2 / cycles_per_s
        if edges > duty:
            gating += internal / len(ports) * (edges - duty) / edges
print()
print("Most that each lever can save (mW)")
print(f"  SRAM clocks gated to their accesses      {1000 * gating:7.2f}")
print(f"  flops without a clock gate (all of them) {1000 * flop_power['free']:7.2f}")
print(f"  flops behind clock gates                 {1000 * flop_power['gated']:7.2f}")
print(f"  combinational logic (operand isolation)  {figures['combinational_power_mw']:7.2f}")
print(f"  leakage of SLVT and LVT cells            {1000 * (leakage_by_vt['SL'] + leakage_by_vt['L']):7.2f}"
      f"  (RVT {1000 * leakage_by_vt['R']:.2f})")
print(f"  clock tree buffers (all of them)         {1000 * power['clock tree buffers']:7.2f}")

# Flops without a gate, by unit, with the share of cycles in which their
# output changes: a flop whose output seldom changes loads for nothing.
print()
print(f"{'Flops without a clock gate, by unit':48s} {'flops':>6s} {'mW':>6s} {'Q changes/cycle':>16s}")
units = collections.defaultdict(lambda: [0, 0.0, 0.0])
for name, total in free_flops:
    unit = re.sub(r"\[\d+\]", "[*]", ".".join(name.split(".")[:2]))
    master, pins = instances[name]
    output = "QN" if "QN" in pins else "Q"
    changes = activity.get(f"{name}.{output}", (0.0, 0.0))[0] / 2 / cycles_per_s
    entry = units[unit]
    entry[0] += 1
    entry[1] += total
    entry[2] += changes
for unit, (flops_count, total, changes) in sorted(units.items(), key=lambda item: -item[1][1])[:12]:
    print(f"{unit:48s} {flops_count:6d} {1000 * total:6.2f} {changes / flops_count:16.3f}")
