#!/usr/bin/env python3
"""Share of SLVT standard cells in the netlists or DEFs of the levels."""

import argparse
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENT})\s+(?:#\s*\(.*?\)\s*)?({IDENT})\s*\(", re.S)


class Unreadable(Exception):
    pass


def masters_from_verilog(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    masters = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        # endmodule has no semicolon, so it may lead the next statement
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"{path}: unparsed statement: {statement[:80]!r}")
        masters.append(match.group(1))
    if not masters:
        raise Unreadable(f"{path}: no cell instances found")
    return masters


def masters_from_def(text, path):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise Unreadable(f"{path}: unparsed component: {entry[:80]!r}")
        masters.append(match.group(2))
    if len(masters) != declared:
        raise Unreadable(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def read_masters(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if re.search(r"^DESIGN\s+\S+\s*;", text, re.M):
        return masters_from_def(text, path)
    if re.search(r"^\s*module\s", text, re.M):
        return masters_from_verilog(text, path)
    raise Unreadable(f"{path}: neither a Verilog netlist nor a DEF")


def count(masters):
    counts = {"SL": 0, "L": 0, "R": 0}
    other = 0
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            continue
        match = VT_SUFFIX.search(master)
        if match:
            counts[match.group(1)] += 1
        else:
            other += 1
    return counts, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", help="netlist or DEF of pic_part")
    parser.add_argument("--top", help="netlist or DEF of pic_top")
    parser.add_argument("--copies", type=int, default=4, help="partitions placed in the top")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()
    if not args.part and not args.top:
        parser.error("give --part, --top or both")

    levels = []
    try:
        for name, path in (("pic_part", args.part), ("pic_top", args.top)):
            if path:
                levels.append((name, path, *count(read_masters(path))))
    except Unreadable as error:
        print(f"ERROR {error}")
        return 1

    failed = 0
    print(f"{'level':<12} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7}  source")
    rows = [(name, counts, path) for name, path, counts, _ in levels]
    if len(levels) == 2:
        part, top = levels[0][2], levels[1][2]
        combined = {vt: top[vt] + args.copies * part[vt] for vt in part}
        rows.append((f"both ({args.copies}x)", combined, "top and partition copies"))
    for name, counts, path in rows:
        total = sum(counts.values())
        if total == 0:
            print(f"ERROR {name}: no standard cells counted in {path}")
            return 1
        share = 100.0 * counts["SL"] / total
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{name:<12} {total:>8} {counts['SL']:>8} {counts['L']:>8} {counts['R']:>8} {share:>7.2f}  {path}  {verdict}")
    for name, path, _, other in levels:
        print(f"note: {name}: {other} macro or block instances and the tap, fill and decap cells are not counted")
    print(f"vt mix: limit {args.limit:g}% SLVT, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
