#!/usr/bin/env python3
"""Worst static IR drop of each rail over both levels: the partition's own plus the top's."""

import argparse
import sys

import ir_common


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-ir", required=True, help="folder of the partition's voltage files")
    parser.add_argument("--top-ir", required=True, help="folder of the top's voltage files")
    parser.add_argument("--liberty", required=True, help="Liberty of the analysed corner, for the supply")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, required=True, help="largest summed drop in percent of the supply")
    args = parser.parse_args()

    try:
        supply = ir_common.supply_volts(args.liberty)
        levels = {}
        for level, folder in (("pic_part", args.part_ir), ("pic_top", args.top_ir)):
            for net, path in ir_common.voltage_files(folder, args.nets).items():
                levels[level, net] = (path, *ir_common.worst(net, ir_common.read_voltages(path), supply))
    except ir_common.Unreadable as error:
        print(f"ERROR {error}")
        return 1

    failed = 0
    print(f"supply {supply:g} V, limit {args.limit:g}% for the partition and the top together")
    for net in args.nets:
        total = 0.0
        for level in ("pic_part", "pic_top"):
            path, drop, row = levels[level, net]
            total += drop
            print(f"{net:<5} {level:<9} {1e3 * drop:8.3f} mV {100.0 * drop / supply:6.3f}%  at {row[0]} ({row[2]:g}, {row[3]:g})  {path}")
        share = 100.0 * total / supply
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{net:<5} {'sum':<9} {1e3 * total:8.3f} mV {share:6.3f}%  {verdict}")
    print(f"ir drop over both levels: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
