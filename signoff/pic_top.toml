include = "signoff/pic_top.limits.toml"
design = "designs/pic_top.json"

[files]
synth = "build/pic_top/synth.v"
def = "build/pic_top/final.def"
gds = "build/pic_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "td_sensor"
lef = "views/td_sensor.lef"
lib = { SS = "views/td_sensor_ss.lib", TT = "views/td_sensor_tt.lib", FF = "views/td_sensor_ff.lib" }
model = ["tb/pic_tb_sensor_pkg.sv", "sim/td_sensor.sv"]

[[macro]]
name = "pic_part"
lef = "build/pic_part/pic_part.lef"
gds = "build/pic_part/final.gds"
lib = { SS = "build/pic_part/pic_part_ss.lib", TT = "build/pic_part/pic_part_tt.lib", FF = "build/pic_part/pic_part_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"
