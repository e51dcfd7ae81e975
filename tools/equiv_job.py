#!/usr/bin/env python3
"""Write the equivalence job that compares a level's RTL reference with its synthesized netlist."""

import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=1800)
options = parser.parse_args()

quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{options.top}'",
    f"verilog_design2_top: '{options.top}'",
    f"liberty_files: {quoted(options.lib)}",
    "mode: replace",
    "golden_x: dont_care",
    "coarse_cells: true",
    f"clock: {quoted(options.clock)}",
    "hints: ['in/stages']",
    "constants: {scan_en: 0}",
    f"threads: {options.threads}",
    f"budget_wall_s: {options.wall}",
    "report_json: 'report.json'",
    "log_file: 'equiv.log'",
]
# With two asynchronous clocks the pulse and crossing guards cannot hold, so they are turned off and
# the crossings are left to the crossing check.
if len(options.clock) > 1:
    lines.append("control_rule: off")
print("\n".join(lines))
