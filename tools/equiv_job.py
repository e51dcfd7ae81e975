#!/usr/bin/env python3
"""Write the equivalence job that compares a level's RTL reference with a netlist of synthesis or layout."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=1800)
parser.add_argument("--hints", action="store_true")
parser.add_argument("--paired", action="store_true")
parser.add_argument("--ignore-cell", action="append", default=[])
parser.add_argument("--netlist", nargs=2, metavar=("SOURCE", "COPY"))
parser.add_argument("--remove-port", action="append", default=[])
options = parser.parse_args()

# the layout's netlist without the scan outputs: each becomes a wire of the top module, so the
# chain's last flops keep their load
if options.netlist:
    source, copy = options.netlist
    text = open(source).read()
    start = text.index(f"module {options.top}")
    end = text.index("endmodule", start)
    module = text[start:end]
    for port in options.remove_port:
        header, body = module.split(";", 1)
        trimmed = re.sub(rf"\s*\b{re.escape(port)}\b\s*,", "", header, count=1)
        if trimmed == header:
            trimmed = re.sub(rf",\s*\b{re.escape(port)}\b", "", header, count=1)
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if trimmed == header or count != 1:
            sys.exit(f"equiv_job.py: no output port {port} in module {options.top} of {source}")
        module = trimmed + ";" + body
    open(copy, "w").write(text[:start] + module + text[end:])

# Copies of a clock gate may power up apart, so in mode replace their latches pair with nothing and
# the registers behind them are left without a partner. Registers paired one to one accept the copies,
# the QN flops then need polarity: either, and that needs plain controls.
if options.paired:
    claim = ["registers: paired", "golden_x: free", "polarity: either", "controls: plain", "cloned_gates: allow"]
else:
    claim = ["mode: replace", "golden_x: dont_care"]

quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{options.top}'",
    f"verilog_design2_top: '{options.top}'",
    f"liberty_files: {quoted(options.lib)}",
    *claim,
    "coarse_cells: true",
    f"clock: {quoted(options.clock)}",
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
if options.hints:
    lines.append("hints: ['in/stages']")
if options.ignore_cell:
    lines.append(f"ignored_cells: {quoted(options.ignore_cell)}")
print("\n".join(lines))
