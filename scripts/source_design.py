#!/usr/bin/env python3
"""Points the design description of a change's source copy at the copied files."""
import json
import pathlib
import sys

source = pathlib.Path(sys.argv[1])
path = source / "design.json"
design = json.loads(path.read_text())
copied = ("rtl/", "tb/", "model/", "sim/")


def moved(name):
    return str(source / name) if name.startswith(copied) else name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
for name in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not pathlib.Path(name).is_file():
        raise SystemExit(f"source_design: {name} is missing")
path.write_text(json.dumps(design, indent=2) + "\n")
