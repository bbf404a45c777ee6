#!/usr/bin/env python3
"""Sorts the setup paths of a timing report into classes and splits each path's period."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NOTE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(clock uncertainty|clock reconvergence pessimism|library setup time|"
                  r"library hold time|output external delay|input external delay|clock network delay \(propagated\))\s*$")
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")


def pin_name(pin):
    return pin.rsplit("/", 1)[-1].split("[")[0]


def parse(text):
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(line.split()[1] for line in lines if line.startswith("Endpoint: "))
        path = {"start": start, "end": end, "sram": 0.0, "logic": 0.0, "wire": 0.0, "uncertainty": 0.0,
                "pessimism": 0.0, "setup": 0.0, "hold_buffers": 0.0, "external": 0.0, "launch": None, "capture": None,
                "start_kind": "flop", "end_kind": "flop", "slack": None, "end_pin": None}
        section = "launch"
        period = None
        started = False
        last_pin = None
        for line in lines:
            if "data arrival time" in line and section == "launch":
                section = "capture"
                continue
            if "data required time" in line:
                section = "done"
                continue
            match = SLACK.match(line)
            if match:
                path["slack"] = float(match.group(1))
                continue
            if section == "done":
                continue
            match = EDGE.match(line)
            if match:
                if section == "capture":
                    period = float(match.group(2))
                continue
            match = NOTE.match(line)
            if match:
                delay, time, what = float(match.group(1)), float(match.group(2)), match.group(3)
                if what == "input external delay":
                    path["launch"] = time - delay
                    path["external"] += delay
                    path["start_kind"] = "input port"
                    started = True
                elif what == "output external delay":
                    path["external"] += -delay
                    path["end_kind"] = "output port"
                    path["capture"] = path["capture"] if path["capture"] is not None else time + delay - period
                elif what == "clock uncertainty":
                    path["uncertainty"] += -delay
                elif what == "clock reconvergence pessimism":
                    path["pessimism"] += delay
                elif what == "library setup time":
                    path["setup"] += -delay
                elif what == "library hold time":
                    path["setup"] += delay
                elif what == "clock network delay (propagated)" and section == "capture":
                    path["capture"] = time - period
                continue
            match = ROW.match(line)
            if not match:
                continue
            delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)
            if section == "launch":
                if not started:
                    if pin.rsplit("/", 1)[0] == start and cell != "in":
                        path["launch"] = time
                        if cell in MACROS:
                            path["start_kind"] = "SRAM"
                        started = True
                    continue
                if cell == "in":
                    continue
                if cell == "out":
                    path["end_pin"] = pin
                    path["end_kind"] = "output port"
                    continue
                kind = pin_name(pin)
                if cell in MACROS and kind not in ("clk",) and last_pin is not None and last_pin.rsplit("/", 1)[0] == pin.rsplit("/", 1)[0]:
                    path["sram"] += delay
                elif cell in MACROS and path["start_kind"] == "SRAM" and pin.rsplit("/", 1)[0] == start:
                    path["sram"] += delay
                elif kind in OUTPUT_PINS and pin.startswith("hold"):
                    path["hold_buffers"] += delay
                elif kind in OUTPUT_PINS:
                    path["logic"] += delay
                else:
                    path["wire"] += delay
                last_pin = pin
                path["end_pin"] = pin
                if cell in MACROS and pin.rsplit("/", 1)[0] == end:
                    path["end_kind"] = "SRAM"
                elif cell.startswith("ICG") and pin_name(pin) == "ENA":
                    path["end_kind"] = "clock gate"
                elif cell == "out":
                    path["end_kind"] = "output port"
            elif section == "capture" and cell != "in" and pin.rsplit("/", 1)[0] == end:
                path["capture"] = time - period
        if path["slack"] is None or path["launch"] is None or path["end_pin"] is None:
            raise SystemExit(f"path_classes: could not read the path from {start} to {end}")
        if path["capture"] is None:
            path["capture"] = 0.0
        yield path


def class_name(path):
    if path["start_kind"] == "SRAM":
        return "SRAM read to " + ("SRAM" if path["end_kind"] == "SRAM" else path["end_kind"])
    if path["end_kind"] == "SRAM":
        return ("input port" if path["start_kind"] == "input port" else "flop") + " into SRAM"
    if path["start_kind"] == "input port":
        return "input port to " + path["end_kind"]
    if path["end_kind"] in ("output port", "clock gate"):
        return "flop to " + path["end_kind"]
    return "flop to flop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--endpoints", help="write endpoint, class and slack per line to this file")
    parser.add_argument("--failing-only", action="store_true")
    parser.add_argument("--against", help="endpoints file of another timing of the same layout, to compare by class")
    args = parser.parse_args()
    paths = list(parse(open(args.report).read()))
    if not paths:
        raise SystemExit(f"path_classes: no path in {args.report}")
    classes = {}
    for path in paths:
        if args.failing_only and path["slack"] >= 0:
            continue
        classes.setdefault(class_name(path), []).append(path)
    if args.endpoints:
        with open(args.endpoints, "w") as out:
            for path in paths:
                out.write(f"{path['end_pin']}\t{class_name(path)}\t{path['slack']:.1f}\t{path['start']}\n")
    print(f"{'class':28s} {'ends':>5s} {'worst':>7s} {'total':>8s}   worst path: {'launch':>6s} {'capture':>7s} "
          f"{'skew':>5s} {'SRAM':>5s} {'logic':>6s} {'hold':>5s} {'wire':>5s} {'setup':>5s} {'unc':>4s} {'ext':>5s}")
    for name, members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        total = sum(min(p["slack"], 0.0) for p in members)
        skew = worst["launch"] - worst["capture"] - worst["pessimism"]
        print(f"{name:28s} {len(members):5d} {worst['slack']:7.1f} {total:8.1f}   {'':11s} {worst['launch']:6.1f} "
              f"{worst['capture']:7.1f} {skew:5.1f} {worst['sram']:5.1f} {worst['logic']:6.1f} {worst['hold_buffers']:5.1f} "
              f"{worst['wire']:5.1f} "
              f"{worst['setup']:5.1f} {worst['uncertainty']:4.1f} {worst['external']:5.1f}")
        print(f"{'':28s} worst: {worst['start']} to {worst['end']}")
    if args.against:
        compare(paths, args.against)


def compare(paths, other_file):
    # An endpoints file of this script, or the setup slack rows of sign-off's
    # timing table (slack, max, setup, count, slack in ns, endpoint, start).
    other = {}
    for line in open(other_file):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            if fields[1] == "max" and fields[2].endswith("setup"):
                other[fields[5]] = ("", 1000.0 * float(fields[4]), fields[6])
            continue
        if len(fields) < 3 or fields[0] in ("sdc", "call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin",
                                            "nearest", "port", "reference", "register", "sink", "width", "worst"):
            continue
        end, name, slack = fields[:3]
        other[end] = (name, float(slack), fields[3] if len(fields) > 3 else "")
    if not other:
        raise SystemExit(f"path_classes: no endpoint in {other_file}")
    # An endpoint counts only where both timings name the same startpoint
    # as its worst, so that one path is compared with itself.
    differences = {}
    other_start = 0
    for path in paths:
        if path["end_pin"] not in other:
            continue
        start = other[path["end_pin"]][2]
        if start and start != path["start"] and start.rsplit("/", 1)[0] != path["start"]:
            other_start += 1
            continue
        differences.setdefault(class_name(path), []).append(path["slack"] - other[path["end_pin"]][1])
    if not differences:
        raise SystemExit(f"path_classes: no endpoint in common with {other_file}")
    print(f"\nslack here less slack in {other_file}, for the endpoints in both "
          f"({other_start} left out, whose worst path starts elsewhere there)")
    print(f"{'class':28s} {'ends':>5s} {'mean':>7s} {'least':>7s} {'most':>7s}")
    for name, values in sorted(differences.items()):
        print(f"{name:28s} {len(values):5d} {sum(values) / len(values):7.1f} {min(values):7.1f} {max(values):7.1f}")


if __name__ == "__main__":
    sys.exit(main())
