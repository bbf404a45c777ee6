#!/usr/bin/env python3
"""Writes a speed grade's design description: design.json with the grade's clock period."""
import json
import sys

if len(sys.argv) != 3:
    raise SystemExit("usage: grade_design.py DESIGN_JSON PERIOD_PS")
design = json.loads(open(sys.argv[1]).read())
period = float(sys.argv[2]) / 1000.0
if not 0.1 < period < 100.0:
    raise SystemExit(f"grade_design: a period of {sys.argv[2]} ps is out of range")
if not design.get("clocks"):
    raise SystemExit("grade_design: the design has no clocks")
for clock in design["clocks"]:
    clock["period_ns"] = round(period, 6)
    clock["target_ns"] = round(period, 6)
print(json.dumps(design, indent=1))
