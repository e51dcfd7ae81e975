#!/usr/bin/env python3
"""Print the supply feed points of the top's bumps as TOML for the sign-off [power] table.

Bump sites follow the integration notes: VDD at (25 + 50 i, 25 + 50 j) um and VSS at
(50 + 50 i, 50 + 50 j) um, each a 16 um square pad, used where the pad lies wholly inside the
die. A pad touches every M9 strap of its net that lies wholly under it. Each such strap is fed
over the pad's height by points one strap width apart, so that the squares around them tile the
strap under the pad.
"""

import re
import sys

PITCH = 50.0
PAD = 16.0
FIRST = {"VDD": 25.0, "VSS": 50.0}
LAYER = "M9"


def read_def(path):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    with open(path) as handle:
        in_special = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = [v / units for v in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                if net not in straps:
                    continue
                wire = re.search(r"(?:ROUTED|NEW)\s+" + LAYER + r"\s+(\d+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if not wire:
                    continue
                width, x1, y1, x2, y2 = wire.groups()
                x1, y1 = float(x1), float(y1)
                x2 = x1 if x2 == "*" else float(x2)
                y2 = y1 if y2 == "*" else float(y2)
                if x1 != x2:
                    continue
                straps[net].append((x1 / units, float(width) / units, min(y1, y2) / units, max(y1, y2) / units))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, straps


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_sources.py LAYOUT.def")
    die, straps = read_def(sys.argv[1])
    lx, ly, ux, uy = die
    for net in ("VDD", "VSS"):
        points = []
        missed = []
        x = FIRST[net]
        while x + PAD / 2 <= ux:
            y = FIRST[net]
            while y + PAD / 2 <= uy:
                under = [s for s in straps[net] if s[0] - s[1] / 2 >= x - PAD / 2 and s[0] + s[1] / 2 <= x + PAD / 2]
                if not under:
                    missed.append((x, y))
                for strap_x, width, bottom, top in under:
                    count = int(PAD / width + 1e-6)
                    for k in range(count):
                        point_y = y + (k - (count - 1) / 2) * width
                        if bottom <= point_y <= top:
                            points.append((strap_x, point_y))
                y += PITCH
            x += PITCH
        if not points:
            sys.exit(f"no {net} strap on {LAYER} under any bump")
        text = ", ".join(f'["{LAYER}", {px:.3f}, {py:.3f}]' for px, py in points)
        print(f"sources.{net} = [{text}]")
        for x, y in missed:
            print(f"# no {net} strap under the bump at {x:.0f} {y:.0f} um", file=sys.stderr)


if __name__ == "__main__":
    main()
