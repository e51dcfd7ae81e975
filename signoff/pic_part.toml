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

# Port budgets of the partition, a first cut until the top is placed.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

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
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

