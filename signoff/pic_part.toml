include = "signoff/pic_part.limits.toml"
design = "designs/pic_part.json"

[files]
synth = "build/pic_part/synth.v"
def = "build/pic_part/final.def"
gds = "build/pic_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pic_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_part_shift.sdc"]

# Port budgets of the partition, from the routed top (the specification, Partition budgets).
# The first entry holds every port to the smallest budget, and the named ones tighten it; the scan
# ports keep the first cut of 250 ps.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.120]
output_ns = [0.0, 0.120]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["entry_valid*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["entry_kind*"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["entry_bin*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["entry_index*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["word_ready*"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["word_valid*"]
modes = ["func"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["word_data*"]
modes = ["func"]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["word_bin*"]
modes = ["func"]
output_ns = [0.0, 0.140]

[[timing.port]]
name = ["word_last*"]
modes = ["func"]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["hold_req"]
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/pic_tb_regfile_pkg.sv", "sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

