#!/usr/bin/env python3
"""Compares the port slacks of the hand-off Liberty model with those of the flat layout."""
import argparse
import filecmp
import os
import sys

CORNERS = ("SS", "TT", "FF")
CHECKS = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "output max",
          ("output", "min"): "output min"}
CAPACITANCE_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def fail(message):
    print(f"FAULT: {message}")
    print("HANDOFF CORRELATION FAIL")
    sys.exit(1)


def read_slacks(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    slacks = {}
    with open(path) as table:
        for line in table:
            group, direction, path_delay, slack = line.split()
            slacks[(group, CHECKS[(direction, path_delay)])] = None if slack == "none" else float(slack)
    if not slacks:
        fail(f"no port group in {path}")
    return slacks


def total_capacitance(path):
    """Sum of the nets' total capacitance in pF."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    scale = None
    total = 0.0
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * CAPACITANCE_UNITS[words[2].upper()]
    if scale is None or not nets:
        fail(f"no capacitance unit or no net in {path}")
    return total * scale, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder with SS.tsv, TT.tsv and FF.tsv of the flat layout")
    parser.add_argument("--model", required=True, help="folder with SS.tsv, TT.tsv and FF.tsv of the model")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--spef", help="final extraction")
    parser.add_argument("--handoff-spef", nargs="*", default=[], help="hand-off SPEFs, which must equal --spef")
    parser.add_argument("--router-spef", help="the router's extraction of the same layout")
    args = parser.parse_args()

    # PORT GROUPS
    rows = []
    for corner in CORNERS:
        flat = read_slacks(os.path.join(args.flat, f"{corner}.tsv"))
        model = read_slacks(os.path.join(args.model, f"{corner}.tsv"))
        for group, check in list(flat) + [key for key in model if key not in flat]:
            rows.append((corner, check, group, flat.get((group, check)), model.get((group, check))))

    print(f"{'Corner':<7}{'Check':<12}{'Group':<17}{'Flat (ps)':>11}{'Model (ps)':>12}{'Difference (ps)':>17}")
    faults = []
    missing = 0
    beyond = 0
    for corner, check, group, flat, model in rows:
        if flat is None or model is None:
            missing += 1
            side = " and ".join(name for name, slack in (("flat", flat), ("model", model)) if slack is None)
            faults.append(f"{corner} {check} of {group} has no path in the {side} timing")
            print(f"{corner:<7}{check:<12}{group:<17}{'-' if flat is None else f'{flat:.2f}':>11}"
                  f"{'-' if model is None else f'{model:.2f}':>12}{'-':>17}")
            continue
        difference = model - flat
        print(f"{corner:<7}{check:<12}{group:<17}{flat:>11.2f}{model:>12.2f}{difference:>17.2f}")
        if abs(difference) > args.tolerance:
            beyond += 1
            faults.append(f"{corner} {check} of {group}: model {model:.2f} ps against flat {flat:.2f} ps, "
                          f"{abs(difference):.2f} ps apart")

    # EXTRACTION
    if args.spef:
        for handoff in args.handoff_spef:
            if not os.path.isfile(handoff):
                fail(f"no file {handoff}")
            if not filecmp.cmp(args.spef, handoff, shallow=False):
                faults.append(f"{handoff} is not the final extraction {args.spef}")
        final, final_nets = total_capacitance(args.spef)
        print(f"SPEF total capacitance: final {final:.1f} pF on {final_nets} nets")
        if args.router_spef:
            router, router_nets = total_capacitance(args.router_spef)
            print(f"SPEF total capacitance: router {router:.1f} pF on {router_nets} nets, "
                  f"{100 * (router / final - 1):+.1f}% against the final extraction")

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"HANDOFF CORRELATION FAIL ({beyond} of {len(rows)} groups beyond {args.tolerance:g} ps, {missing} missing)")
        sys.exit(1)
    print(f"HANDOFF CORRELATION PASS ({len(rows)} groups within {args.tolerance:g} ps)")


if __name__ == "__main__":
    main()
