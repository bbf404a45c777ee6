#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = ["Sequential", "Combinational", "Clock", "Macro"]


def fail(text):
    print(f"FAULT: {text}")
    print("POWER REPORT FAIL")
    sys.exit(1)


# The macros' fixed power, in mW for each instance of a master, as the
# limits give it
def macro_milliwatts(path):
    fixed = {}
    section = None
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line.startswith("["):
            section = line.strip("[]").strip()
        elif section == "power.macro_mw" and "=" in line:
            name, value = (part.strip() for part in line.split("=", 1))
            fixed[name.strip('"')] = float(value)
    return fixed


def annotation(path):
    counts = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    total = sum(counts.values())
    return total - counts.get("unannotated", 0), total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--coverage", type=float, default=95.0, help="least share of pins annotated, in %%")
    parser.add_argument("--reference", type=Path, help="sign-off report.json of the same layout")
    parser.add_argument("--reference-run", default="workload")
    parser.add_argument("--tolerance", type=float, default=2.0, help="in %% of the sign-off power")
    arguments = parser.parse_args()

    fixed_each = macro_milliwatts(arguments.limits)
    counts = {}
    for line in (arguments.dir / "macros.txt").read_text().splitlines():
        name, count = line.split()
        counts[name] = int(count)
    missing = [name for name in counts if counts[name] and name not in fixed_each]
    if missing:
        fail(f"no fixed power for {', '.join(missing)} in {arguments.limits}")
    fixed = sum(fixed_each[name] * counts[name] for name in counts)
    print("Macro fixed power: " + ", ".join(f"{counts[name]} x {fixed_each.get(name, 0):g} mW ({name})" for name in counts)
          + f", {fixed:.2f} mW in all")

    rows = {}
    faults = []
    for run in arguments.runs:
        report = json.loads((arguments.dir / f"{run}.json").read_text())
        annotated, pins = annotation(arguments.dir / f"{run}.annotation")
        share = 100.0 * annotated / pins if pins else 0.0
        if share < arguments.coverage:
            faults.append(f"the run {run} annotates {share:.1f}% of {pins} pins, below {arguments.coverage:g}%")
        milliwatts = {group: {key: 1000.0 * value for key, value in report[group].items()} for group in report}
        rows[run] = (milliwatts, share, pins)

    # SPLIT
    print()
    print(f"{'Run':<10} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Fixed':>9} {'Total':>9}   "
          f"{'Sequential':>10} {'Combin.':>9} {'Clock':>9} {'Macro':>9}   Annotated")
    for run, (milliwatts, share, pins) in rows.items():
        total = milliwatts["Total"]
        groups = [milliwatts[group]["total"] + (fixed if group == "Macro" else 0.0) for group in GROUPS]
        print(f"{run:<10} {total['internal']:9.2f} {total['switching']:9.2f} {total['leakage']:9.2f} {fixed:9.2f} "
              f"{total['total'] + fixed:9.2f}   {groups[0]:10.2f} {groups[1]:9.2f} {groups[2]:9.2f} {groups[3]:9.2f}   "
              f"{share:.1f}% of {pins}")
    print("(mW; the macro group and the total include the fixed power)")

    # CORRELATION
    if arguments.reference:
        figures = json.loads(arguments.reference.read_text())["figures"]
        if arguments.reference_run not in rows:
            fail(f"no run {arguments.reference_run} to compare with sign-off")
        milliwatts = rows[arguments.reference_run][0]
        ours = milliwatts["Total"]["total"] + fixed
        theirs = figures["power_mw"]
        print()
        print(f"{'Figure':<22} {'Ours':>9} {'Sign-off':>9}")
        pairs = [("power_mw", ours, theirs)]
        for key in ("internal", "switching", "leakage"):
            pairs.append((f"{key}_power_mw", milliwatts["Total"][key], figures[f"{key}_power_mw"]))
        for group in GROUPS:
            ours_group = milliwatts[group]["total"] + (fixed if group == "Macro" else 0.0)
            pairs.append((f"{group.lower()}_power_mw", ours_group, figures[f"{group.lower()}_power_mw"]))
        for name, value, reference in pairs:
            print(f"{name:<22} {value:9.2f} {reference:9.2f}")
        difference = 100.0 * (ours - theirs) / theirs
        print(f"Workload power {ours:.2f} mW against sign-off's {theirs:.2f} mW: {difference:+.2f}%")
        if abs(difference) > arguments.tolerance:
            faults.append(f"the workload power is {difference:+.2f}% off sign-off's, beyond {arguments.tolerance:g}%")

    for fault in faults:
        print(f"FAULT: {fault}")
    print("POWER REPORT " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
