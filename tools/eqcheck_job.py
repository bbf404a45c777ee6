import argparse
import pathlib
import re
import shutil

DONT_CARE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def without_output(text, top, port):
    """Turns an output port of the top module into a plain wire."""
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"no module {top} in the netlist")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    if port not in names:
        raise SystemExit(f"module {top} has no port {port}")
    names.remove(port)
    header = ",\n    ".join(names)
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          lambda match: f"wire{match.group(1) or ''} {port};", body, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")
    return text[:start.end()] + header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    job = pathlib.Path(args.job).resolve()
    inputs = job.parent / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    text = pathlib.Path(args.netlist).read_text()
    for port in args.remove_port:
        text = without_output(text, args.top, port)
    candidate = inputs / pathlib.Path(args.netlist).name
    candidate.write_text(text)

    stages = inputs / "stages"
    if stages.exists():
        shutil.rmtree(stages)
    shutil.copytree(args.stages, stages)

    kinds = set()
    for line in pathlib.Path(args.findings).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            kinds.add(line.split()[0])
    golden_x = "dont_care" if kinds & DONT_CARE_FINDINGS else "free"

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{candidate.name}', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "constants: {" + constants + "}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    job.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
