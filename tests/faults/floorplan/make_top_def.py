#!/usr/bin/env python3
"""Writes a small placed top DEF that meets the top's floorplan targets (partition row and channels,
sensor, keep-out and blockages, memories, pin sides and nine scan chains), and copies with one fault
each: the last channel 4 um wider than its limit allows, the sensor's enable wire run on M3 over the
sensor, the same wire on M5 dropping to M4 over the sensor, and the top's scan flops stitched ahead of
the first partition instead of after the last."""

import argparse
import re
import sys
from pathlib import Path

GENERATOR = "tests/faults/floorplan/make_top_def.py"
DIE = (540000, 270000)
MARGIN = 1080
CHANNEL = 10000
WIDE_CHANNEL = 14000
SENSOR_ABOVE = 8000
KEEPOUT = 4000
FLOP = "SDFHx1_ASAP7_75t_R"
REGFILE_X = (20000, 50000, 80000, 110000, 320000, 350000, 380000, 410000)
QUEUE_X = (440000, 490000)
BAND_Y = 15000
CHAINS = 8
HCLK_FLOPS = 2


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (round(1000 * float(width)), round(1000 * float(height)))
    return sizes


def pin(name, direction, x, y, side):
    box = {"south": "M3 ( -9 0 ) ( 9 38 )", "west": "M4 ( 0 -9 ) ( 38 9 )", "east": "M4 ( -38 -9 ) ( 0 9 )"}[side]
    return f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + LAYER {box} + PLACED ( {x} {y} ) N ;"


def design(sizes, last_channel, sensor_route, top_first=False):
    part_width, part_height = sizes["pic_part"]
    sensor_width, sensor_height = sizes["td_sensor"]
    components = []
    nets = []

    # partitions along the north edge
    channels = [CHANNEL, CHANNEL, last_channel]
    x = (DIE[0] - 4 * part_width - 3 * CHANNEL) // 2
    y = DIE[1] - MARGIN - 1000 - part_height
    for index in range(4):
        components.append(f"- u_part{index} pic_part + PLACED ( {x} {y} ) N ;")
        if index < 3:
            x += part_width + channels[index]

    # sensor on the centerline, memories in the band
    sensor_x = DIE[0] // 2 - sensor_width // 2
    components.append(f"- u_sensor td_sensor + FIXED ( {sensor_x} {SENSOR_ABOVE} ) N ;")
    components += [f"- u_regfile{index} fakeregfile_128x64 + FIXED ( {x} {BAND_Y} ) N ;" for index, x in enumerate(REGFILE_X)]
    components += [f"- u_queue{index} fakeram7_64x256 + FIXED ( {x} {BAND_Y} ) N ;" for index, x in enumerate(QUEUE_X)]

    # scan: one core_clk flop after the partitions on chains 0 to 7, the hclk flops on chain 8
    components += [f"- head{chain} {FLOP} + PLACED ( {30000 + 2000 * chain} 75000 ) N ;" for chain in range(CHAINS)]
    components += [f"- hclk_flop{index} {FLOP} + PLACED ( {300000 + 2000 * index} 70000 ) N ;" for index in range(HCLK_FLOPS)]
    nets.append("- core_clk ( PIN core_clk ) " + " ".join(f"( head{chain} CLK )" for chain in range(CHAINS)) + " ;")
    nets.append("- hclk ( PIN hclk ) " + " ".join(f"( hclk_flop{index} CLK )" for index in range(HCLK_FLOPS)) + " ;")
    for chain in range(CHAINS):
        for index in range(1, 4):
            nets.append(f"- link{index}[{chain}] ( u_part{index - 1} scan_out[{chain}] ) ( u_part{index} scan_in[{chain}] ) ;")
        if top_first:
            nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( head{chain} SI ) ;")
            nets.append(f"- into[{chain}] ( head{chain} QN ) ( u_part0 scan_in[{chain}] ) ;")
            nets.append(f"- scan_out[{chain}] ( u_part3 scan_out[{chain}] ) ( PIN scan_out[{chain}] ) ;")
        else:
            nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( u_part0 scan_in[{chain}] ) ;")
            nets.append(f"- tail[{chain}] ( u_part3 scan_out[{chain}] ) ( head{chain} SI ) ;")
            nets.append(f"- scan_out[{chain}] ( head{chain} QN ) ( PIN scan_out[{chain}] ) ;")
    chain8 = [f"scan_in[{CHAINS}]"] + [f"hclk_link{index}" for index in range(1, HCLK_FLOPS)] + [f"scan_out[{CHAINS}]"]
    for index in range(HCLK_FLOPS):
        start = f"( PIN {chain8[index]} )" if index == 0 else f"( hclk_flop{index - 1} QN )"
        nets.append(f"- {chain8[index]} {start} ( hclk_flop{index} SI ) ;")
    nets.append(f"- {chain8[-1]} ( hclk_flop{HCLK_FLOPS - 1} QN ) ( PIN {chain8[-1]} ) ;")

    nets.append(f"- sensor_enable ( u_sensor en ) + ROUTED {sensor_route} ;")

    # pins: clock and reset at the southwest corner, scan in the west half, the AHB-Lite group
    pins = [pin("core_clk", "INPUT", 5000, 0, "south"), pin("core_rst_n", "INPUT", 7000, 0, "south"),
            pin("scan_en", "INPUT", 40000, 0, "south")]
    pins += [pin(f"scan_in[{chain}]", "INPUT", 42000 + 1000 * chain, 0, "south") for chain in range(CHAINS + 1)]
    pins += [pin(f"scan_out[{chain}]", "OUTPUT", 60000 + 1000 * chain, 0, "south") for chain in range(CHAINS + 1)]
    pins += [pin("hclk", "INPUT", 296000, 0, "south"), pin("hresetn", "INPUT", 298000, 0, "south"),
             pin("ahb_hsel", "INPUT", 300000, 0, "south"), pin("ahb_hreadyout", "OUTPUT", 302000, 0, "south"),
             pin("prim_valid", "INPUT", 0, 100000, "west"), pin("prim_ready", "OUTPUT", 0, 102000, "west"),
             pin("axi_awvalid", "OUTPUT", DIE[0], 100000, "east"), pin("axi_awready", "INPUT", DIE[0], 102000, "east")]
    chained = {"core_clk", "hclk", "scan_en"} | {f"scan_in[{chain}]" for chain in range(CHAINS + 1)} \
        | {f"scan_out[{chain}]" for chain in range(CHAINS + 1)}
    for entry in pins:
        name = entry.split()[1]
        if name not in chained:
            nets.append(f"- {name} ( PIN {name} ) ;")
    nets.append("- scan_en ( PIN scan_en ) " + " ".join(f"( head{chain} SE )" for chain in range(CHAINS)) + " ;")

    # keep-out for cells, and no routing below M5 over the sensor
    area = (sensor_x, SENSOR_ABOVE, sensor_x + sensor_width, SENSOR_ABOVE + sensor_height)
    blockages = [f"- PLACEMENT RECT ( {area[0] - KEEPOUT} {area[1] - KEEPOUT} ) ( {area[2] + KEEPOUT} {area[3] + KEEPOUT} ) ;"]
    blockages += [f"- LAYER M{layer} RECT ( {area[0]} {area[1]} ) ( {area[2]} {area[3]} ) ;" for layer in range(1, 5)]

    lines = [f"# generated by {GENERATOR}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN pic_top ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for section, entries in (("COMPONENTS", components), ("PINS", pins), ("BLOCKAGES", blockages), ("NETS", nets)):
        lines += [f"{section} {len(entries)} ;"] + entries + [f"END {section}"]
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", action="append", required=True, help="LEF of the partition, sensor and memories")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    sizes = macro_sizes(args.lef)
except OSError as error:
    print(f"ERROR {error.filename}: {error.strerror}")
    sys.exit(1)
missing = [name for name in ("pic_part", "td_sensor", "fakeregfile_128x64", "fakeram7_64x256") if name not in sizes]
if missing:
    print(f"ERROR no size for {' '.join(missing)} in the LEFs given")
    sys.exit(1)

# the sensor's enable comes down on M5 to its pin row
center = DIE[0] // 2
pin_row = SENSOR_ABOVE + sizes["td_sensor"][1] - 1000
enable = f"M5 ( {center} 60000 ) ( {center} {pin_row} )"
variants = {
    "top.def": (CHANNEL, enable, False),
    "top_wide_channel.def": (WIDE_CHANNEL, enable, False),
    "top_sensor_m3.def": (CHANNEL, f"M3 ( {center} 60000 ) ( {center} 20000 )", False),
    "top_sensor_via.def": (CHANNEL, f"M5 ( {center} 60000 ) ( {center} 20000 ) VIA45", False),
    "top_scan_ahead.def": (CHANNEL, enable, True),
}
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for name, (last_channel, route, top_first) in variants.items():
    (out / name).write_text(design(sizes, last_channel, route, top_first))
