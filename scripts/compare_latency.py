#!/usr/bin/env python3
"""Compares the clock latency at the port registers and every sink of two releases."""
import argparse
import pathlib
import re


def port_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^``(\S+)``\s+(in|out)\s+(\d+)\s+(\d+) to (\d+)\s+(\d+) to (\d+)\s+(\d+) to (\d+)\s*$", line)
        if found:
            values = [int(value) for value in found.groups()[2:]]
            rows[found.group(1)] = values
    if not rows:
        raise SystemExit(f"compare_latency: no port rows in {path}")
    return rows


def sink_latencies(path):
    sinks = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^(\S+/\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", line)
        if found:
            sinks[found.group(1)] = [float(value) for value in found.groups()[1:]]
    if not sinks:
        raise SystemExit(f"compare_latency: no sinks in {path}")
    return sinks


parser = argparse.ArgumentParser()
parser.add_argument("--base", help="hand-off folder of the base release")
parser.add_argument("--base-ports", help="port register table of the base release, where its hand-off is not at hand")
parser.add_argument("--new", required=True, help="hand-off folder of the new release")
args = parser.parse_args()
if bool(args.base) == bool(args.base_ports):
    raise SystemExit("compare_latency: give either --base or --base-ports")
new = pathlib.Path(args.new)

base_rows = port_rows(pathlib.Path(args.base_ports) if args.base_ports else pathlib.Path(args.base) / "port_registers.rst")
new_rows = port_rows(new / "port_registers.rst")
if set(base_rows) != set(new_rows):
    raise SystemExit(f"compare_latency: ports differ: {sorted(set(base_rows) ^ set(new_rows))}")
print("Port registers, latency range in ps, base -> new")
print(f"{'Port':20s} {'Registers':>11s}  {'SS':>19s}  {'TT':>19s}  {'FF':>19s}")
for port in sorted(base_rows):
    before, after = base_rows[port], new_rows[port]
    ranges = []
    for corner in range(3):
        low, high = 1 + 2 * corner, 2 + 2 * corner
        ranges.append(f"{before[low]}-{before[high]} -> {after[low]}-{after[high]}")
    print(f"{port:20s} {before[0]:>5d}->{after[0]:<5d}  {ranges[0]:>19s}  {ranges[1]:>19s}  {ranges[2]:>19s}")

if args.base_ports:
    print()
    print("Sinks: not compared, since the base release's latency report is not at hand")
    raise SystemExit(0)
base_sinks = sink_latencies(pathlib.Path(args.base) / "latency_report.txt")
new_sinks = sink_latencies(new / "latency_report.txt")
common = sorted(set(base_sinks) & set(new_sinks))
print()
print(f"Sinks in both: {len(common)}; only in base: {len(set(base_sinks) - set(new_sinks))}; "
      f"only in new: {len(set(new_sinks) - set(base_sinks))}")
for index, corner in enumerate(("SS", "TT", "FF")):
    changes = sorted(((new_sinks[pin][index] - base_sinks[pin][index], pin) for pin in common), key=lambda item: abs(item[0]))
    moved = [item for item in changes if abs(item[0]) >= 0.05]
    worst = changes[-1]
    print(f"{corner}: {len(moved)} sinks moved by 0.05 ps or more; largest change {worst[0]:+.1f} ps at {worst[1]}")
