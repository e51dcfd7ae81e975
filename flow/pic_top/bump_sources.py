#!/usr/bin/env python3
"""Write the supply feed points of the top's bumps as a TOML file for the sign-off [power] table.

The bump sites follow the integration notes and the bump settings of flow/pic_top/config.tcl:
columns about each partition's centre line, in each channel and beyond the end partitions, rows
50 um apart in the band and 25 um apart over the partitions. Each pad is a 16 um square, used
where it lies wholly inside the die. A pad touches every M9 strap of its net that lies wholly
under it. Each such strap is fed over the pad's height by points one strap width apart, so that
the squares around them tile the strap under the pad.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

GENERATOR = "flow/pic_top/bump_sources.py"
LAYER = "M9"
SETTINGS = ("bump_pitch", "bump_partition_pitch", "bump_first", "bump_partition_columns",
            "bump_channel_columns", "bump_end_columns", "bump_pad", "partition_master", "partition_count")


def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match and match.group(1) in SETTINGS:
            values[match.group(1)] = match.group(2).strip("{}").split()
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        sys.exit(f"ERROR {path}: no setting {' '.join(missing)}")
    return values


def pairs(words):
    if len(words) % 2:
        sys.exit(f"ERROR odd list {words}, expected NET OFFSET pairs")
    return [(words[i], float(words[i + 1])) for i in range(0, len(words), 2)]


def partition_sizes(lef, master):
    text = Path(lef).read_text()
    match = re.search(rf"^MACRO\s+{re.escape(master)}\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S)
    if not match:
        sys.exit(f"ERROR {lef}: no SIZE of {master}")
    return float(match.group(1)), float(match.group(2))


def read_def(path, master):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    placed = []
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = [v / units for v in numbers[:4]]
            elif line.startswith(("COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                component = re.match(rf"\s*-\s+(\S+)\s+{re.escape(master)}\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if component:
                    name, x, y, orient = component.groups()
                    placed.append((name, float(x) / units, float(y) / units, orient))
            elif section == "SPECIALNETS":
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
        sys.exit(f"ERROR {path}: no DIEAREA")
    return die, straps, placed


def columns(settings, centres):
    found = []
    (west_net, west_offset), (east_net, east_offset) = pairs(settings["bump_end_columns"])
    found.append((west_net, centres[0] + west_offset))
    for centre in centres:
        found.extend((net, centre + offset) for net, offset in pairs(settings["bump_partition_columns"]))
    for net, west, east in zip(settings["bump_channel_columns"], centres, centres[1:]):
        found.append((net, (west + east) / 2))
    found.append((east_net, centres[-1] + east_offset))
    return found


def rows(first, pitch, dense_pitch, pad, top, spans):
    """Rows of one net: every pitch from the first row, and every dense pitch where the pad lies
    wholly over a partition."""
    found = []
    y = first
    while y + pad / 2 <= top:
        regular = abs(((y - first) / pitch) - round((y - first) / pitch)) < 1e-6
        over = any(bottom <= y - pad / 2 and y + pad / 2 <= upper for bottom, upper in spans)
        if regular or over:
            found.append(y)
        y += dense_pitch
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the top's layout")
    parser.add_argument("--lef", required=True, help="the partition's abstract, for its size")
    parser.add_argument("--config", required=True, help="the top's flow settings")
    parser.add_argument("--out", required=True, help="TOML file to write")
    args = parser.parse_args()

    settings = read_settings(args.config)
    master = settings["partition_master"][0]
    width, height = partition_sizes(args.lef, master)
    die, straps, placed = read_def(args.layout, master)
    if len(placed) != int(settings["partition_count"][0]):
        sys.exit(f"ERROR {args.layout}: {len(placed)} placed {master}, expected {settings['partition_count'][0]}")
    if any(orient not in ("N", "FN", "S", "FS") for *_, orient in placed):
        sys.exit(f"ERROR {args.layout}: a {master} is rotated")
    centres = sorted(x + width / 2 for _, x, _, _ in placed)
    spans = sorted({(y, y + height) for _, _, y, _ in placed})
    if len(settings["bump_channel_columns"]) != len(centres) - 1:
        sys.exit(f"ERROR {args.config}: bump_channel_columns needs {len(centres) - 1} entries")

    pad = float(settings["bump_pad"][0])
    pitch = float(settings["bump_pitch"][0])
    dense = float(settings["bump_partition_pitch"][0])
    first = dict(pairs(settings["bump_first"]))
    lx, ly, ux, uy = die
    digest = hashlib.sha256(Path(args.layout).read_bytes()).hexdigest()[:12]
    lines = [f"# generated by {GENERATOR} from {Path(args.layout).name} (sha256 {digest}) and the bump settings of {args.config}",
             "[power]"]
    missed = []
    for net in ("VDD", "VSS"):
        points = []
        for column_net, x in columns(settings, centres):
            if column_net != net or x - pad / 2 < lx or x + pad / 2 > ux:
                continue
            for y in rows(first[net], pitch, dense, pad, uy, spans):
                under = [s for s in straps[net] if s[0] - s[1] / 2 >= x - pad / 2 and s[0] + s[1] / 2 <= x + pad / 2]
                if not under:
                    missed.append((net, x, y))
                for strap_x, strap_width, bottom, top in under:
                    count = int(pad / strap_width + 1e-6)
                    for k in range(count):
                        point_y = y + (k - (count - 1) / 2) * strap_width
                        if bottom <= point_y <= top:
                            points.append((strap_x, point_y))
        if not points:
            sys.exit(f"ERROR no {net} strap on {LAYER} under any bump")
        text = ", ".join(f'["{LAYER}", {px:.3f}, {py:.3f}]' for px, py in points)
        lines.append(f"sources.{net} = [{text}]")
    for net, x, y in missed:
        print(f"ERROR no {net} strap under the bump at {x:.3f} {y:.3f} um", file=sys.stderr)
    if missed:
        sys.exit(1)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
