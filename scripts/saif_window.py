#!/usr/bin/env python3
import argparse
import re
import sys

# The simulator counts a SAIF from time 0 even when the dump starts later,
# and books the time before the start as low. The window is cut out by
# taking that time off the duration and off every net's low time.
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
STATES = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from-ps", type=int, required=True)
    parser.add_argument("saif")
    arguments = parser.parse_args()

    start = arguments.from_ps
    window = None
    nets = 0
    with open(arguments.saif) as source:
        for line in source:
            match = DURATION.match(line.strip())
            if match:
                window = int(match.group(1)) - start
                if window <= 0:
                    sys.exit(f"saif_window: the dump ends before {start} ps")
                sys.stdout.write(f"(DURATION {window})\n")
                continue
            match = STATES.search(line)
            if match:
                low, high, floating, unknown = (int(value) for value in match.groups())
                if window is None or low < start or low - start + high + floating + unknown != window:
                    sys.exit(f"saif_window: the net on line {nets} does not fit a window from {start} ps")
                line = line[:match.start(1)] + str(low - start) + line[match.end(1):]
                nets += 1
            sys.stdout.write(line)
    if not nets:
        sys.exit("saif_window: no nets")


if __name__ == "__main__":
    main()
