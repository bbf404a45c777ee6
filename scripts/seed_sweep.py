#!/usr/bin/env python3
"""Runs every test of the bench list on a range of seeds and fails on any failing run."""
import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SEED_ARGUMENTS = re.compile(r"^\+(seed=\d+|verilator\+seed\+\d+)$")


def run_kinds(design):
    kinds = []
    for entry in design["bench"]["plusargs"]:
        words = [word for word in entry.split() if not SEED_ARGUMENTS.match(word)]
        if not any(word.startswith("+test=") for word in words):
            raise SystemExit(f"seed_sweep: bench entry '{entry}' names no test")
        if words not in kinds:
            kinds.append(words)
    return kinds


def verdict(returncode, text):
    passed = "BENCH PASS" in text
    failed = "BENCH FAIL" in text
    if returncode == 0 and passed and not failed:
        return "pass", ""
    reason = next((line.strip() for line in text.splitlines()
                   if "BENCH FAIL" not in line and re.search(r"error|fail|assert", line, re.IGNORECASE)), "")
    if not reason:
        reason = f"exit {returncode}, no BENCH PASS line"
    return "fail", reason[:200]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--only", help="run only this test")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    bench = Path(args.bench).resolve()
    if not bench.is_file():
        raise SystemExit(f"seed_sweep: no bench binary {bench}")
    kinds = run_kinds(design)
    if args.only:
        kinds = [words for words in kinds if f"+test={args.only}" in words]
        if not kinds:
            raise SystemExit(f"seed_sweep: the bench list has no test {args.only}")
    if args.last < args.first:
        raise SystemExit("seed_sweep: empty seed range")

    out = Path(args.out)
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    jobs = []
    for seed in range(args.first, args.last + 1):
        for words in kinds:
            name = "_".join(word.lstrip("+").replace("=", "-").replace("+", "-") for word in words) + f"_seed{seed}"
            command = [str(bench), *words, f"+seed={seed}", f"+verilator+seed+{seed}", f"+period_ns={period}"]
            if not any(word.startswith("+verilator+rand+reset+") for word in words):
                command.append("+verilator+rand+reset+1")
            jobs.append((name, seed, " ".join(words), command))

    def run(job):
        name, seed, kind, command = job
        start = time.monotonic()
        try:
            result = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=args.timeout)
            text = result.stdout + result.stderr
            state, reason = verdict(result.returncode, text)
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            state, reason = "fail", f"timed out after {args.timeout} s"
        (logs / f"{name}.log").write_text(text)
        return kind, seed, state, reason, time.monotonic() - start

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(run, jobs))
    wall = time.monotonic() - start

    table = {}
    failures = []
    for kind, seed, state, reason, seconds in results:
        row = table.setdefault(kind, [0, 0, 0.0])
        row[0 if state == "pass" else 1] += 1
        row[2] += seconds
        if state != "pass":
            failures.append((kind, seed, reason))

    lines = [f"Seeds {args.first} to {args.last}, {len(jobs)} runs on {args.threads} threads, {wall:.0f} s wall", "",
             f"{'Run':60s} {'Pass':>6s} {'Fail':>6s} {'Seconds':>9s}"]
    for kind, (passed, failed, seconds) in table.items():
        lines.append(f"{kind:60s} {passed:6d} {failed:6d} {seconds:9.0f}")
    lines.append("")
    for kind, seed, reason in sorted(failures, key=lambda item: (item[0], item[1])):
        lines.append(f"FAIL {kind} seed {seed}: {reason}")
    lines.append(f"SWEEP {'PASS' if not failures else 'FAIL'} {len(jobs) - len(failures)} of {len(jobs)} runs passed")
    report = "\n".join(lines)
    (out / "sweep.txt").write_text(report + "\n")
    print(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
