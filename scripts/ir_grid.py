#!/usr/bin/env python3
"""Inputs and verdict of the project's static IR drop estimate of the top, with each macro at the
power that the specification states and each partition at its own power counted the same way, or
with the sign-off run's own powers for a comparison with its solve."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import ir_common


def read_power(path):
    """Rows of a sign-off power table as (instance, cell, watts)."""
    with ir_common.open_table(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None or not {"instance", "cell", "total_w"} <= set(header):
            raise ir_common.Unreadable(f"{path}: unknown format, header {header}")
        column = {name: header.index(name) for name in header}
        rows = []
        seen = set()
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise ir_common.Unreadable(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            instance = fields[column["instance"]]
            try:
                watts = float(fields[column["total_w"]])
            except ValueError:
                raise ir_common.Unreadable(f"{path}:{number}: unparsed power {fields[column['total_w']]!r}")
            if not math.isfinite(watts) or watts < 0:
                raise ir_common.Unreadable(f"{path}:{number}: not a power: {watts}")
            if instance in seen:
                raise ir_common.Unreadable(f"{path}:{number}: instance {instance} twice")
            seen.add(instance)
            rows.append((instance, fields[column["cell"]], watts))
    if not rows:
        raise ir_common.Unreadable(f"{path}: no instances")
    return rows


def macro_powers(pairs):
    powers = {}
    for pair in pairs:
        cell, _, milliwatts = pair.partition("=")
        try:
            powers[cell] = float(milliwatts) * 1e-3
        except ValueError:
            raise ir_common.Unreadable(f"--macro-mw {pair!r}: expected CELL=MW")
    return powers


def replace(rows, fixed):
    """Rows with the given cells at their fixed power, and a summary by cell group."""
    used = []
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, cell, watts in rows:
        group = cell if cell in fixed else "other cells"
        power = fixed.get(cell, watts)
        used.append((instance, power))
        groups[group][0] += 1
        groups[group][1] += watts
        groups[group][2] += power
    return used, groups


def read_sources(path, nets):
    try:
        with open(path, "rb") as stream:
            table = tomllib.load(stream)
    except OSError as error:
        raise ir_common.Unreadable(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ir_common.Unreadable(f"{path}: {error}")
    sources = table.get("power", {}).get("sources", {})
    points = {}
    for net in nets:
        entries = sources.get(net)
        if not entries:
            raise ir_common.Unreadable(f"{path}: no [power] sources.{net}")
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise ir_common.Unreadable(f"{path}: sources.{net} entry {entry} is not [layer, x, y]")
        layers = {entry[0] for entry in entries}
        if len(layers) != 1:
            raise ir_common.Unreadable(f"{path}: sources.{net} on several layers {sorted(layers)}")
        points[net] = (layers.pop(), [(float(x), float(y)) for _, x, y in entries])
    return points


def source_size(points):
    """Spacing of the feed points along a strap, so that the squares around them tile it."""
    columns = defaultdict(list)
    for x, y in points:
        columns[x].append(y)
    steps = [b - a for ys in columns.values() for a, b in zip(sorted(ys), sorted(ys)[1:]) if b - a > 1e-6]
    if not steps:
        raise ir_common.Unreadable("feed points with no two on one strap, source size unknown")
    return min(steps)


def report_power(path):
    """The power figure of a sign-off run, which sign-off at the top counts for each copy of the block."""
    try:
        with open(path) as stream:
            figure = json.load(stream).get("figures", {}).get("power_mw")
    except OSError as error:
        raise ir_common.Unreadable(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ir_common.Unreadable(f"{path}: {error}")
    if not isinstance(figure, (int, float)):
        raise ir_common.Unreadable(f"{path}: no figure power_mw")
    return float(figure)


def inputs(args):
    fixed = macro_powers(args.macro_mw)
    part_rows = read_power(args.part_power)
    part_used, part_groups = replace(part_rows, fixed)
    part_watts = sum(power for _, power in part_used)
    if args.partition_report:
        args.partition_mw = report_power(args.partition_report)
    if args.partition_mw is not None:
        if args.partition_mw <= 0 or not math.isfinite(args.partition_mw):
            raise ir_common.Unreadable(f"--partition-mw {args.partition_mw}: not a power")
        part_watts = args.partition_mw * 1e-3

    top_rows = read_power(args.top_power)
    top_used, top_groups = replace(top_rows, {**fixed, args.partition: part_watts})
    if args.partition not in top_groups:
        raise ir_common.Unreadable(f"{args.top_power}: no instance of {args.partition}")
    for cell in fixed:
        if cell not in part_groups and cell not in top_groups:
            raise ir_common.Unreadable(f"no instance of {cell} in either power table")

    supply = ir_common.supply_volts(args.liberty)
    points = read_sources(args.sources, args.nets)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "power.tsv", "w") as stream:
        stream.write("instance\twatts\n")
        for instance, power in top_used:
            stream.write(f"{instance}\t{power:.9g}\n")
    with open(out / "supply.txt", "w") as stream:
        for net in args.nets:
            volts = 0.0 if ir_common.is_ground(net) else supply
            layer, feed = points[net]
            size = source_size(feed)
            stream.write(f"{net} {volts:g} {layer} {len(feed)}\n")
            with open(out / f"{net}.vsrc", "w") as vsrc:
                for x, y in feed:
                    vsrc.write(f"{x:.4f}, {y:.4f}, {size:.4f}, {volts:g}\n")

    print(f"{'level':<9} {'cell':<20} {'count':>7} {'sign-off mW':>12} {'used mW':>10}")
    for level, groups in ((args.partition, part_groups), ("top", top_groups)):
        for cell, (count, signoff, used) in sorted(groups.items()):
            print(f"{level:<9} {cell:<20} {count:>7} {1e3 * signoff:12.3f} {1e3 * used:10.3f}")
        signoff = sum(group[1] for group in groups.values())
        used = sum(group[2] for group in groups.values())
        print(f"{level:<9} {'total':<20} {'':>7} {1e3 * signoff:12.3f} {1e3 * used:10.3f}")
    if args.partition_mw is not None:
        print(f"partition power as given: {1e3 * part_watts:.3f} mW")
    else:
        print(f"partition power with the macro figures given: {1e3 * part_watts:.3f} mW")
    print(f"top power with four partitions: {1e3 * sum(power for _, power in top_used):.3f} mW")
    for net in args.nets:
        layer, feed = points[net]
        print(f"{net} fed at {len(feed)} points on {layer}, {source_size(feed):g} um squares, {0.0 if ir_common.is_ground(net) else supply:g} V")
    return 0


def solver_reports(log):
    """Total power that the solver printed for each net."""
    try:
        text = Path(log).read_text()
    except OSError as error:
        raise ir_common.Unreadable(f"cannot read {log}: {error.strerror}")
    reports = {}
    for block in text.split("IR report")[1:]:
        fields = dict(re.findall(r"^\s*([A-Za-z ]+?)\s*:\s*(\S+)", block, re.M))
        try:
            reports[fields["Net"]] = float(fields["Total power"])
        except (KeyError, ValueError):
            raise ir_common.Unreadable(f"{log}: unparsed IR report {block[:200]!r}")
    return reports


def solved_power(path):
    """Sum of the instance powers that the solver was given."""
    with ir_common.open_table(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        next(reader, None)
        total = 0.0
        count = 0
        for number, fields in enumerate(reader, start=2):
            try:
                total += float(fields[1])
            except (IndexError, ValueError):
                raise ir_common.Unreadable(f"{path}:{number}: unparsed line {fields!r}")
            count += 1
    if not count:
        raise ir_common.Unreadable(f"{path}: no instances")
    return total


def report(args):
    supply = ir_common.supply_volts(args.liberty)
    expected = solved_power(args.power)
    solved = solver_reports(args.log)
    files = ir_common.voltage_files(args.ir, args.nets)
    results = []
    for net, path in files.items():
        if net not in solved:
            raise ir_common.Unreadable(f"{args.log}: no IR report for {net}")
        # the solver prints three digits
        if abs(solved[net] - expected) > 0.01 * expected:
            raise ir_common.Unreadable(f"{args.log}: {net} solved with {1e3 * solved[net]:.1f} mW, the inputs give {1e3 * expected:.1f} mW")
        drop, row = ir_common.worst(net, ir_common.read_voltages(path), supply)
        results.append((net, path, drop, row))

    print(f"supply {supply:g} V, limit {args.limit:g}% at the top, power {1e3 * expected:.3f} mW")
    failed = ir_common.print_drops(results, supply, args.limit)
    print(f"top grid ir drop: {failed} failed")
    return 1 if failed else 0


def compare(args):
    """Worst drop of each rail in the own solve against the sign-off solve of the same layout and
    powers: within a share of the sign-off figure, and at the same place."""
    supply = ir_common.supply_volts(args.liberty)
    own_files = ir_common.voltage_files(args.ir, args.nets)
    signoff_files = ir_common.voltage_files(args.signoff_ir, args.nets)
    failed = 0
    print(f"supply {supply:g} V, drops within {args.tolerance:g}% of sign-off's, worst points within {args.distance:g} um")
    for net in args.nets:
        own_drop, own_row = ir_common.worst(net, ir_common.read_voltages(own_files[net]), supply)
        signoff_drop, signoff_row = ir_common.worst(net, ir_common.read_voltages(signoff_files[net]), supply)
        if signoff_drop <= 0:
            raise ir_common.Unreadable(f"{signoff_files[net]}: no drop on {net}")
        difference = 100.0 * (own_drop - signoff_drop) / signoff_drop
        distance = math.hypot(own_row[2] - signoff_row[2], own_row[3] - signoff_row[3])
        verdict = "PASS" if abs(difference) <= args.tolerance and distance <= args.distance else "FAIL"
        failed += verdict == "FAIL"
        print(f"{net:<5} own {1e3 * own_drop:7.3f} mV at {own_row[0]} ({own_row[2]:g}, {own_row[3]:g})  "
              f"sign-off {1e3 * signoff_drop:7.3f} mV at {signoff_row[0]} ({signoff_row[2]:g}, {signoff_row[3]:g})  "
              f"{difference:+.1f}%  {distance:.1f} um  {verdict}")
    print(f"own solve against sign-off: {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("inputs", help="instance powers and feed points for the router's solver")
    write.add_argument("--top-power", required=True, help="the top's power table of the sign-off run")
    write.add_argument("--part-power", required=True, help="the partition's power table of the sign-off run")
    write.add_argument("--partition", default="pic_part", help="master of the partition instances")
    write.add_argument("--macro-mw", nargs="+", default=[], help="CELL=MW, power that replaces the power table's figure for every instance of CELL")
    given = write.add_mutually_exclusive_group()
    given.add_argument("--partition-mw", type=float, help="power of each partition instance, in place of the partition table's sum")
    given.add_argument("--partition-report", help="the partition's sign-off report, whose power figure each partition instance takes")
    write.add_argument("--sources", required=True, help="TOML file with [power] sources.NET = [[layer, x, y], ...]")
    write.add_argument("--liberty", required=True, help="Liberty of the analysed corner, for the supply")
    write.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    write.add_argument("--out", required=True)

    check = commands.add_parser("report", help="worst drop of each rail against a limit")
    check.add_argument("--ir", required=True, help="folder of the voltage files")
    check.add_argument("--power", required=True, help="instance powers that the solver was given")
    check.add_argument("--log", required=True, help="the router's log of the solve")
    check.add_argument("--liberty", required=True, help="Liberty of the analysed corner, for the supply")
    check.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    check.add_argument("--limit", type=float, required=True, help="largest drop in percent of the supply")
    match = commands.add_parser("compare", help="own solve against the sign-off solve of the same layout and powers")
    match.add_argument("--ir", required=True, help="folder of the own solve's voltage files")
    match.add_argument("--signoff-ir", required=True, help="folder of the sign-off run's voltage files")
    match.add_argument("--liberty", required=True, help="Liberty of the analysed corner, for the supply")
    match.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    match.add_argument("--tolerance", type=float, default=10.0, help="largest difference of the worst drops, in percent of sign-off's")
    match.add_argument("--distance", type=float, default=5.0, help="largest distance of the worst points, in um")
    args = parser.parse_args()

    try:
        return {"inputs": inputs, "report": report, "compare": compare}[args.command](args)
    except ir_common.Unreadable as error:
        print(f"ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
