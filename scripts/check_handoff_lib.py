"""Port timing of a block's timing model against its routed layout, both read from the
tables that scripts/handoff_port_timing.tcl writes."""

import argparse
import sys


def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("ERROR cannot read %s: %s" % (path, error))
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["port", "setup_ps", "hold_ps"]:
        sys.exit("ERROR %s has no port table" % path)
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit("ERROR %s line %d: unparsed: %r" % (path, number, line))
        values = []
        for field in fields[1:]:
            if field == "untimed":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                sys.exit("ERROR %s line %d: not a number: %r" % (path, number, field))
        table[fields[0]] = values
    if not table:
        sys.exit("ERROR %s lists no ports" % path)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--optimism", type=float, required=True, help="ps the model's slack may exceed the layout's")
    parser.add_argument("--pessimism", type=float, required=True, help="ps the model's slack may fall short of it")
    parser.add_argument("--skip", nargs="*", default=[], help="ports whose exceptions the model cannot hold")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    model = read_table(args.model)
    layout = read_table(args.layout)
    failed = 0
    missing = sorted(set(layout) ^ set(model))
    for port in missing:
        print("FAIL %s is in only one of the two tables" % port)
        failed += 1

    compared = 0
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    for port in args.skip:
        if port not in layout:
            print("FAIL %s is not a port" % port)
            failed += 1
        else:
            print("note: %s not compared, because its exception is not in the model" % port)
    for port in sorted((set(layout) & set(model)) - set(args.skip)):
        for index, check in enumerate(("setup", "hold")):
            expected = layout[port][index]
            found = model[port][index]
            if expected is None and found is None:
                continue
            if expected is None or found is None:
                print("FAIL %s %s: timed on one side only (layout %s, model %s)" % (port, check, expected, found))
                failed += 1
                continue
            compared += 1
            difference = found - expected
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if difference > args.optimism or difference < -args.pessimism:
                print("FAIL %s %s slack: model %.1f ps, layout %.1f ps" % (port, check, found, expected))
                failed += 1

    if compared == 0:
        sys.exit("ERROR no port was timed on both sides")
    for check, (difference, port) in worst.items():
        print("%s: largest difference %+.1f ps (%s)" % (check, difference, port or "none"))
    print("timing model against the layout at %s: %d figures compared, at most %.1f ps optimistic and %.1f ps"
          " pessimistic, %d failed" % (args.corner, compared, args.optimism, args.pessimism, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
