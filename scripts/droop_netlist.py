#!/usr/bin/env python3
"""Judges the top testbench's droop test from its log and the simulator's exit status, on the final netlists
or on the RTL, with or without the figures of the lanes."""

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE droop_latency_cycles\b")
FIGURE_VALUE = re.compile(r"^FIGURE droop_latency_cycles (-?\d+)\s*$")
MISMATCH = re.compile(r"\b(\d+) tiles with a mismatch\b")
BENCH_ERROR = re.compile(r"^ERROR\b|\bBENCH FAIL\b|^too many errors")
LANE = re.compile(r"^\[[0-9.]+ ns\] lane (\d+) \(u_part\d g_lane\[\d\]\): gated clock stopped at edge (-?\d+), "
                  r"pulsed again (-?\d+) edges after the alert fell$")


def read_status(path):
    try:
        text = Path(path).read_text().strip()
    except OSError:
        return None, f"ERROR no exit status of the simulation in {path}"
    if not re.fullmatch(r"\d+", text):
        return None, f"ERROR unparsed exit status '{text}' in {path}"
    return int(text), None


def judge(lines, status, args):
    errors = []
    if status == 124:
        errors.append(f"ERROR the simulation was stopped after {args.wall} s")
    elif status != 0:
        errors.append(f"ERROR the simulator exited with status {status}, see {args.log}")

    figures = [line for line in lines if FIGURE.match(line)]
    figure = None
    if not figures:
        errors.append("ERROR no FIGURE droop_latency_cycles line in the log")
    elif len(figures) > 1:
        errors.append(f"ERROR {len(figures)} FIGURE droop_latency_cycles lines in the log")
    else:
        match = FIGURE_VALUE.match(figures[0])
        if not match:
            errors.append(f"ERROR unparsed figure line: {figures[0]}")
        else:
            figure = int(match.group(1))
            if figure < 0:
                errors.append("ERROR the bench saw no stall after the alert")

    bench_errors = [line for line in lines if BENCH_ERROR.search(line)]
    for line in bench_errors[:10]:
        print(line)
    if bench_errors:
        errors.append(f"ERROR the bench reported {len(bench_errors)} error lines")
    if args.lanes:
        seen = [int(match.group(1)) for match in map(LANE.match, lines) if match]
        if sorted(seen) != list(range(args.lanes)):
            errors.append(f"ERROR lane figures in the log for lanes {seen or 'none'}, expected lanes 0 to {args.lanes - 1} once each")

    mismatches = sum(int(match.group(1)) for line in lines for match in MISMATCH.finditer(line))
    if mismatches:
        errors.append(f"ERROR {mismatches} tiles with a mismatch")
    if "BENCH PASS" not in lines:
        errors.append("ERROR no BENCH PASS line in the log")
    return figure, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the simulation's output")
    parser.add_argument("--status", required=True, help="file holding the simulator's exit status")
    parser.add_argument("--limit", required=True, type=int, help="most cycles allowed from the alert to the stall")
    parser.add_argument("--wall", default="?", help="wall-clock limit of the simulation, for the message")
    parser.add_argument("--lanes", type=int, default=0, help="lanes whose figures the log must hold")
    parser.add_argument("--subject", default="the final netlists", help="what was simulated, for the verdict line")
    args = parser.parse_args()

    status, status_error = read_status(args.status)
    try:
        lines = [line.rstrip() for line in Path(args.log).read_text(errors="replace").splitlines()]
    except OSError:
        lines = None

    if lines is None:
        figure, errors = None, [f"ERROR no simulation log {args.log}"]
    else:
        figure, errors = judge(lines, status if status is not None else 0, args)
    if status_error:
        errors.insert(0, status_error)
    if errors and lines and not any(BENCH_ERROR.search(line) for line in lines):
        print(f"last lines of {args.log}:")
        for line in [line for line in lines if line.strip()][-6:]:
            print(f"  {line}")
    for error in errors:
        print(error)

    passed = not errors and figure is not None and figure <= args.limit
    shown = f"{figure} cycles" if figure is not None else "no figure"
    print(f"droop on {args.subject}: {shown} (limit {args.limit}): {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
