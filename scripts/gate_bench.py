#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
TOKEN = re.compile(r"\s*(\w+|[!*+^&|()'])")

# Clock and enable pins of each memory port
MACRO_PORTS = {
    "fakeram_256x64": [("clk", "clk", "ce_in")],
    "fakeregfile_128x64": [("rclk", "rclk", "ren_in"), ("wclk", "wclk", "wen_in")],
}


def fail(text):
    print(f"gate_bench: {text}", file=sys.stderr)
    sys.exit(1)


# NETLIST
def read_netlist(path):
    cells = {}
    for master, name, body in INSTANCE.findall(path.read_text()):
        if master == "module":
            continue
        cells[name.strip()] = (master, dict(CONNECTION.findall(body)))
    if not cells:
        fail(f"no cells in {path}")
    return cells


# LIBERTY
# A group is (kind, arguments, attributes, subgroups), read from the text of
# one cell.
def parse_group(text, position):
    attributes = {}
    groups = []
    while True:
        match = re.compile(r"\s*(?:/\*.*?\*/\s*)*").match(text, position)
        position = match.end()
        if position >= len(text) or text[position] == "}":
            return attributes, groups, position + 1
        match = re.compile(r"(\w+)\s*(:|\()").match(text, position)
        if not match:
            end = text.find(";", position)
            position = end + 1 if end >= 0 else len(text)
            continue
        key = match.group(1)
        if match.group(2) == ":":
            end = position = match.end()
            quoted = False
            while end < len(text) and (quoted or text[end] not in ";\n"):
                quoted ^= text[end] == '"'
                end += 1
            attributes[key] = text[position:end].strip().strip('"')
            position = end + 1
            continue
        depth = 1
        end = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        arguments = text[match.end():end - 1].strip().strip('"')
        rest = re.compile(r"\s*(\{|;)").match(text, end)
        if rest is None:
            position = end
            continue
        position = rest.end()
        if rest.group(1) == "{":
            inner, children, position = parse_group(text, position)
            groups.append((key, arguments, inner, children))


def read_liberty(paths, masters):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in CELL.finditer(text):
            if match.group(1) in masters and match.group(1) not in cells:
                attributes, groups, _ = parse_group(text, match.end())
                cells[match.group(1)] = (attributes, groups)
    return cells


def expression(function):
    if function in ("0", "1"):
        return f"1'b{function}"
    parts = []
    position = 0
    previous = None
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match:
            if function[position:].strip():
                fail(f"cannot read the function {function}")
            break
        token = match.group(1)
        position = match.end()
        operand = token == "(" or token == "!" or re.match(r"\w", token)
        if operand and previous is not None and (previous == ")" or re.match(r"\w", previous)):
            parts.append("&")
        parts.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    return " ".join(parts).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


# MODELS
def cell_model(name, attributes, groups):
    pins = [(arguments, inner) for kind, arguments, inner, _ in groups if kind == "pin"]
    signals = [(pin, inner["direction"]) for pin, inner in pins if inner.get("direction") in ("input", "output")]
    if not signals:
        fail(f"{name} has no signal pins")
    lines = [f"module {name} ({', '.join(pin for pin, _ in signals)});"]
    for pin, direction in signals:
        lines.append(f"  {direction} {pin};")

    if "clock_gating_integrated_cell" in attributes:
        role = {key: pin for pin, inner in pins for key in inner if key.startswith("clock_gate_")}
        clock, enable, out = role["clock_gate_clock_pin"], role["clock_gate_enable_pin"], role["clock_gate_out_pin"]
        test = role.get("clock_gate_test_pin")
        opened = f"{enable} | {test}" if test else enable
        if not attributes["clock_gating_integrated_cell"].startswith("latch_posedge"):
            fail(f"{name} is a {attributes['clock_gating_integrated_cell']} gate")
        lines += ["  logic opened;", f"  always_latch if (!{clock}) opened = {opened};",
                  f"  assign {out} = {clock} & opened;", "endmodule", ""]
        return lines

    for kind, arguments, inner, _ in groups:
        if kind == "latch":
            fail(f"{name} is a latch, which the models leave out")
        if kind != "ff":
            continue
        if "clear" in inner or "preset" in inner:
            fail(f"{name} has a clear or preset, which the models leave out")
        state, inverse = [part.strip() for part in arguments.split(",")]
        clock = inner["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"  logic {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge} {clock.lstrip('!').strip()}) {state} <= {expression(inner['next_state'])};"]
    for pin, inner in pins:
        if inner.get("direction") == "output":
            if "function" not in inner:
                fail(f"{name}/{pin} has no function")
            lines.append(f"  assign {pin} = {expression(inner['function'])};")
    lines += ["endmodule", ""]
    return lines


# MONITOR
# One monitor per memory port, on the pins of the macro instance.
def monitor_top(cells, top):
    lines = [f"module {top};", "", "  ecs_tb ecs_tb ();", ""]
    ports = 0
    for name in sorted(cells, key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
        master, _ = cells[name]
        for port, clock, enable in MACRO_PORTS.get(master, []):
            escaped = name if name.startswith("\\") else "\\" + name
            label = name.lstrip("\\")
            lines.append(f"  ecs_sram_clock_monitor #(.NAME(\"{label}\"), .PORT(\"{port}\")) port_{ports} (")
            lines.append("    .clk (ecs_tb.clk),")
            lines.append(f"    .enable (ecs_tb.dut.{escaped} .{enable}),")
            lines.append(f"    .macro_clock (ecs_tb.dut.{escaped} .{clock})")
            lines.append("  );")
            ports += 1
    if not ports:
        fail("no memory macro in the netlist")
    lines += ["", "  string saif_file;", "  initial begin",
              "    if ($value$plusargs(\"saif=%s\", saif_file)) begin",
              "      $dumpfile(saif_file);", "      $dumpvars(0, ecs_tb.dut);", "    end", "  end", "", "endmodule", ""]
    return lines, ports


# TRACING
# Only the block is traced. The simulator drops the subtree of an instance
# whose line is untraced, so the bench files keep the lines of the dut.
def trace_config(benches, quiet):
    lines = ["`verilator_config", ""]
    for path in quiet:
        lines.append(f'tracing_off -file "{path.resolve()}"')
    for path in benches:
        text = path.read_text().splitlines()
        first = next((number for number, line in enumerate(text, 1) if re.match(r"\s*ecs\s+dut\s*\(", line)), None)
        if first is None:
            fail(f"no instance dut of ecs in {path}")
        last = next(number for number, line in enumerate(text, 1) if number >= first and ");" in line)
        if first > 1:
            lines.append(f'tracing_off -file "{path.resolve()}" -lines 1-{first - 1}')
        lines.append(f'tracing_off -file "{path.resolve()}" -lines {last + 1}-{len(text) + 1}')
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--top", default="ecs_gate_tb")
    parser.add_argument("--bench", type=Path, nargs="*", default=[], help="files with the instance dut")
    parser.add_argument("--quiet", type=Path, nargs="*", default=[], help="files left out of the trace")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        fail(f"no netlist {arguments.netlist}")
    cells = read_netlist(arguments.netlist)
    masters = {master for master, _ in cells.values()} - set(MACRO_PORTS)
    library = read_liberty(arguments.liberty, masters)
    missing = sorted(masters - set(library))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:10])}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    lines = ["`timescale 1ns / 1ps", ""]
    for master in sorted(masters):
        lines += cell_model(master, *library[master])
    (arguments.out / "cells.v").write_text("\n".join(lines))
    (arguments.out / "trace.vlt").write_text("\n".join(trace_config(arguments.bench, arguments.quiet)))
    lines, ports = monitor_top(cells, arguments.top)
    (arguments.out / f"{arguments.top}.sv").write_text("\n".join(lines))
    print(f"{len(cells)} cells of {len(masters)} kinds modelled from Liberty, {ports} memory ports monitored")


if __name__ == "__main__":
    main()
