"""Bad copies of the hand-off views, one fault each, for the view checks to fail on."""

import argparse
import os
import re
import sys


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit("ERROR %s" % error)


def write(folder, name, text, original):
    if text == original:
        sys.exit("ERROR the fault for %s changed nothing" % name)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)
    print("wrote %s" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--ports", required=True, help="the model side's port table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # abstract: the M8 supply rectangles dropped, a pin moved off its shape, the outline grown
    lef = read(os.path.join(args.views, "pic_top.lef"))
    pin = re.search(r"(  PIN VDD\n.*?  END VDD\n)", lef, re.S).group(1)
    write(args.out, "no_m8.lef", lef.replace(pin, re.sub(r"      LAYER M8 ;\n(        RECT [^\n]*\n)+", "", pin)), lef)
    moved = re.sub(r"(  PIN prim_valid\n.*?RECT\s+)([\d.]+)", lambda m: m.group(1) + "%.3f" % (float(m.group(2)) + 5.0),
                   lef, count=1, flags=re.S)
    write(args.out, "pin_moved.lef", moved, lef)
    write(args.out, "outline.lef", re.sub(r"SIZE ([\d.]+) BY", lambda m: "SIZE %.3f BY" % (float(m.group(1)) + 1.0), lef, count=1), lef)

    # timing model: one setup slack 20 ps better than the layout allows
    table = read(args.ports)
    write(args.out, "optimistic.tsv", re.sub(r"^(prim_valid\t)([-\d.]+)", lambda m: m.group(1) + "%.2f" % (float(m.group(2)) + 20.0),
                                             table, count=1, flags=re.M), table)

    # netlist: a filler cell left in the logic netlist
    netlist = read(os.path.join(args.views, "pic_part_logic.v"))
    write(args.out, "filler.v", netlist.replace("\nendmodule", "\n FILLER_ASAP7_75t_R FILLER_LEFT_IN ();\nendmodule", 1), netlist)

    # parasitics: the first net with a load dropped
    spef_in = os.path.join(args.views, "pic_top_ss.spef")
    dropped = None
    try:
        with open(spef_in) as source, open(os.path.join(args.out, "no_net.spef"), "w") as target:
            skipping = False
            for line in source:
                if line.startswith("*D_NET"):
                    skipping = dropped is None
                    if skipping:
                        dropped = line.split()[1]
                elif skipping and line.startswith("*END"):
                    skipping = False
                    continue
                if not skipping:
                    target.write(line)
    except OSError as error:
        sys.exit("ERROR %s" % error)
    if dropped is None:
        sys.exit("ERROR no net in %s" % spef_in)
    print("wrote no_net.spef without %s" % dropped)

    # constraints: the fabric clock missing, one chain's scan input unconstrained, a budget group missing
    sdc = read(os.path.join(args.views, "pic_top_func.sdc"))
    write(args.out, "no_hclk.sdc", re.sub(r"^create_clock -name hclk[^\n]*\n", "", sdc, flags=re.M), sdc)
    shift = read(os.path.join(args.views, "pic_top_shift.sdc"))
    write(args.out, "no_scan_in.sdc", re.sub(r"^set_input_delay [^\n]*\[get_ports \{scan_in\[3\]\}\]\n", "", shift, flags=re.M), shift)
    budgets = read(os.path.join(args.views, "pic_part_budgets.sdc"))
    write(args.out, "no_word_bin.sdc", re.sub(r"^set_output_delay[^\n]*word_bin[^\n]*\n", "", budgets, flags=re.M), budgets)


if __name__ == "__main__":
    main()
