#!/usr/bin/env python3
"""Static IR drop at the sensor's supply pins in the top's sign-off run."""

import argparse
import re
import sys

import ir_common


def sensor_instances(netlist, master):
    try:
        with open(netlist) as stream:
            text = stream.read()
    except OSError as error:
        raise ir_common.Unreadable(f"cannot read {netlist}: {error.strerror}")
    names = re.findall(rf"^\s*{re.escape(master)}\s+(\\\S+|\w+)\s*\(", text, re.M)
    return {name.replace("\\", "") for name in names}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of the voltage files")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--liberty", required=True, help="Liberty of the analysed corner, for the supply")
    parser.add_argument("--master", default="td_sensor")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, required=True, help="largest drop in percent of the supply")
    args = parser.parse_args()

    try:
        supply = ir_common.supply_volts(args.liberty)
        sensors = sensor_instances(args.netlist, args.master)
        if len(sensors) != 1:
            raise ir_common.Unreadable(f"{args.netlist}: {len(sensors)} instances of {args.master}, expected one")
        files = ir_common.voltage_files(args.ir, args.nets)
        results = []
        for net, path in files.items():
            rows = ir_common.read_voltages(path)
            found = ir_common.worst(net, rows, supply, sensors)
            if found is None:
                raise ir_common.Unreadable(f"{path}: no row for {' '.join(sensors)}")
            results.append((net, path, *found))
    except ir_common.Unreadable as error:
        print(f"ERROR {error}")
        return 1

    print(f"sensor {' '.join(sensors)}, supply {supply:g} V, limit {args.limit:g}%")
    failed = ir_common.print_drops(results, supply, args.limit)
    print(f"sensor ir drop: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
