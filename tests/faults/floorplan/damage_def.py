#!/usr/bin/env python3
"""Writes a copy of a partition DEF with one floorplan fault: a signal pin moved to the north edge,
or a die made 10% taller than the outline."""

import argparse
import re
import sys

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", re.M)


def pin_north(text, pin):
    die = DIEAREA.search(text)
    if not die:
        raise ValueError("no DIEAREA")
    top = int(die.group(4))
    block = re.compile(rf"(^\s*- {re.escape(pin)} \+ NET .*?\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)\s*"
                       rf"\+ PLACED \( (-?\d+) )(-?\d+)( \) N ;)", re.M | re.S)
    found = block.search(text)
    if not found:
        raise ValueError(f"no pin {pin} placed with orientation N")
    reach = int(found.group(2))
    return text[:found.start(4)] + str(top - reach) + text[found.end(4):]


def tall_die(text):
    die = DIEAREA.search(text)
    if not die:
        raise ValueError("no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    taller = y0 + round(1.1 * (y1 - y0))
    return text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {taller} ) ;" + text[die.end():]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--fault", required=True, choices=("pin_north", "tall_die"))
parser.add_argument("--pin", default="hold_req", help="the pin that pin_north moves")
parser.add_argument("--def", dest="source", required=True, help="the partition's DEF, read only")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    with open(args.source) as stream:
        text = stream.read()
    text = pin_north(text, args.pin) if args.fault == "pin_north" else tall_die(text)
except (OSError, ValueError) as error:
    print(f"ERROR {args.source}: {error}")
    sys.exit(1)
with open(args.out, "w") as stream:
    stream.write(text)
