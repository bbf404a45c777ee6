#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^SRAM CLOCK (\S+) (\S+) cycles (\d+) enabled (\d+) edges (\d+) stray (\d+) missing (\d+) doubled (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--ports", type=int, default=24, help="memory ports of the block")
    arguments = parser.parse_args()

    text = arguments.log.read_text() if arguments.log.is_file() else ""
    ports = [LINE.match(line).groups() for line in text.splitlines() if LINE.match(line)]
    problems = []
    if not re.search(r"^BENCH PASS$", text, re.M):
        problems.append(f"the run in {arguments.log} did not end with BENCH PASS")
    if len(ports) != arguments.ports:
        problems.append(f"{len(ports)} memory ports measured, {arguments.ports} expected")

    print(f"{'Macro':<52} {'Port':<5} {'Cycles':>7} {'Enabled':>7} {'Duty':>7} {'Edges':>7} {'Stray':>7} {'Missing':>7}")
    faults = []
    for name, port, *numbers in ports:
        cycles, enabled, edges, stray, missing, doubled = (int(number) for number in numbers)
        duty = 100.0 * enabled / cycles if cycles else 0.0
        print(f"{name:<52} {port:<5} {cycles:7d} {enabled:7d} {duty:6.1f}% {edges:7d} {stray:7d} {missing:7d}")
        if stray or missing or doubled or not cycles:
            faults.append(f"{name} {port}: {stray} edges in cycles with the enable low, {missing} access cycles "
                          f"without an edge, {doubled} cycles with more than one")

    for problem in problems:
        print(f"FAULT: {problem}")
    for fault in faults:
        print(f"FAULT: {fault}")
    if problems or faults:
        print(f"SRAM CLOCK FAIL ({len(faults)} of {len(ports)} ports)")
        sys.exit(1)
    print(f"SRAM CLOCK PASS ({len(ports)} ports)")


if __name__ == "__main__":
    main()
