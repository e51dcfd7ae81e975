include = "signoff/pic_top.limits.toml"
design = "designs/pic_top.json"

# the partition's routed views, and the top's layout
[vars]
part = "build/pic_part"
layout = "build/pic_top/final"

[files]
synth = "build/pic_top/synth.v"
def = "$layout.def"
gds = "$layout.gds"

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
lef = "$part/pic_part.lef"
gds = "$part/final.gds"
lib = { SS = "$part/pic_part_ss.lib", TT = "$part/pic_part_tt.lib", FF = "$part/pic_part_ff.lib" }

# Scan ports carry no data in functional mode, but the chain ends keep the shift share of their
# own clock's period there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Crossings between core_clk and hclk. The reset entries name their targets and come first.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "core reset pin into the core domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset_sync.stage"]
modes = ["func"]
reason = "hclk reset pin into the hclk domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "hresetn"]
to = ["u_cdc_reset.u_core_seen.stage", "u_cdc_reset.u_hclk_seen.stage"]
reason = "reset indications, each domain samples the other domain's reset pin through two flip-flops"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.access_offset", "u_ahb_regs.access_valid", "u_ahb_regs.access_word", "u_ahb_regs.access_write"]
reason = "the address-phase capture flops are cleared by the pin itself, so that an access in the first cycles after release is kept, and the bus is idle while hresetn is low, which holds their inputs at zero around the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_command.request", "u_cdc_command.acknowledge", "u_cdc_temperature.request", "u_cdc_temperature.acknowledge"]
stages = 3
reason = "request and acknowledge toggles of the command and temperature handshakes, detected after three flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_ctrl.status_ready", "u_frame_ctrl.status_frame_open", "u_frame_ctrl.status_flushing", "u_frame_ctrl.status_done", "u_writer.u_master.axi_error", "u_writer.u_pointer.pool_overflow"]
reason = "core state bits, level signals that change one at a time, through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_command.flush", "u_cdc_command.list_base", "u_cdc_command.pool_base", "u_cdc_command.pool_chunks"]
reason = "command payload, held by the hclk side from the request toggle until the acknowledge and taken when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_writer.u_pointer.pool_used", "u_walker.empty_boxes"]
reason = "frame counters, held by the core while DONE is high and copied on the hclk side when the synchronized DONE rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_temperature.update_code"]
reason = "temperature code, held from the request toggle until the acknowledge and taken when the synchronized request is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

# Feed points of the bumps on the M9 straps, printed by flow/pic_top/bump_sources.py from the
# top's DEF. A bump with no strap of its net under it feeds nothing.
[power]
sources.VDD = [["M9", 23.400, 19.000], ["M9", 23.400, 25.000], ["M9", 23.400, 31.000], ["M9", 23.400, 69.000], ["M9", 23.400, 75.000], ["M9", 23.400, 81.000], ["M9", 23.400, 119.000], ["M9", 23.400, 125.000], ["M9", 23.400, 131.000], ["M9", 23.400, 169.000], ["M9", 23.400, 175.000], ["M9", 23.400, 181.000], ["M9", 23.400, 219.000], ["M9", 23.400, 225.000], ["M9", 23.400, 231.000], ["M9", 73.400, 19.000], ["M9", 73.400, 25.000], ["M9", 73.400, 31.000], ["M9", 73.400, 69.000], ["M9", 73.400, 75.000], ["M9", 73.400, 81.000], ["M9", 73.400, 119.000], ["M9", 73.400, 125.000], ["M9", 73.400, 131.000], ["M9", 73.400, 169.000], ["M9", 73.400, 175.000], ["M9", 73.400, 181.000], ["M9", 73.400, 219.000], ["M9", 73.400, 225.000], ["M9", 73.400, 231.000], ["M9", 123.400, 19.000], ["M9", 123.400, 25.000], ["M9", 123.400, 31.000], ["M9", 123.400, 69.000], ["M9", 123.400, 75.000], ["M9", 123.400, 81.000], ["M9", 123.400, 119.000], ["M9", 123.400, 125.000], ["M9", 123.400, 131.000], ["M9", 123.400, 169.000], ["M9", 123.400, 175.000], ["M9", 123.400, 181.000], ["M9", 123.400, 219.000], ["M9", 123.400, 225.000], ["M9", 123.400, 231.000], ["M9", 173.400, 19.000], ["M9", 173.400, 25.000], ["M9", 173.400, 31.000], ["M9", 173.400, 69.000], ["M9", 173.400, 75.000], ["M9", 173.400, 81.000], ["M9", 173.400, 119.000], ["M9", 173.400, 125.000], ["M9", 173.400, 131.000], ["M9", 173.400, 169.000], ["M9", 173.400, 175.000], ["M9", 173.400, 181.000], ["M9", 173.400, 219.000], ["M9", 173.400, 225.000], ["M9", 173.400, 231.000], ["M9", 223.400, 19.000], ["M9", 223.400, 25.000], ["M9", 223.400, 31.000], ["M9", 223.400, 69.000], ["M9", 223.400, 75.000], ["M9", 223.400, 81.000], ["M9", 223.400, 119.000], ["M9", 223.400, 125.000], ["M9", 223.400, 131.000], ["M9", 223.400, 169.000], ["M9", 223.400, 175.000], ["M9", 223.400, 181.000], ["M9", 223.400, 219.000], ["M9", 223.400, 225.000], ["M9", 223.400, 231.000], ["M9", 273.400, 19.000], ["M9", 273.400, 25.000], ["M9", 273.400, 31.000], ["M9", 273.400, 69.000], ["M9", 273.400, 75.000], ["M9", 273.400, 81.000], ["M9", 273.400, 119.000], ["M9", 273.400, 125.000], ["M9", 273.400, 131.000], ["M9", 273.400, 169.000], ["M9", 273.400, 175.000], ["M9", 273.400, 181.000], ["M9", 273.400, 219.000], ["M9", 273.400, 225.000], ["M9", 273.400, 231.000], ["M9", 323.400, 19.000], ["M9", 323.400, 25.000], ["M9", 323.400, 31.000], ["M9", 323.400, 69.000], ["M9", 323.400, 75.000], ["M9", 323.400, 81.000], ["M9", 323.400, 119.000], ["M9", 323.400, 125.000], ["M9", 323.400, 131.000], ["M9", 323.400, 169.000], ["M9", 323.400, 175.000], ["M9", 323.400, 181.000], ["M9", 323.400, 219.000], ["M9", 323.400, 225.000], ["M9", 323.400, 231.000], ["M9", 373.400, 19.000], ["M9", 373.400, 25.000], ["M9", 373.400, 31.000], ["M9", 373.400, 69.000], ["M9", 373.400, 75.000], ["M9", 373.400, 81.000], ["M9", 373.400, 119.000], ["M9", 373.400, 125.000], ["M9", 373.400, 131.000], ["M9", 373.400, 169.000], ["M9", 373.400, 175.000], ["M9", 373.400, 181.000], ["M9", 373.400, 219.000], ["M9", 373.400, 225.000], ["M9", 373.400, 231.000], ["M9", 423.400, 19.000], ["M9", 423.400, 25.000], ["M9", 423.400, 31.000], ["M9", 423.400, 69.000], ["M9", 423.400, 75.000], ["M9", 423.400, 81.000], ["M9", 423.400, 119.000], ["M9", 423.400, 125.000], ["M9", 423.400, 131.000], ["M9", 423.400, 169.000], ["M9", 423.400, 175.000], ["M9", 423.400, 181.000], ["M9", 423.400, 219.000], ["M9", 423.400, 225.000], ["M9", 423.400, 231.000], ["M9", 473.400, 19.000], ["M9", 473.400, 25.000], ["M9", 473.400, 31.000], ["M9", 473.400, 69.000], ["M9", 473.400, 75.000], ["M9", 473.400, 81.000], ["M9", 473.400, 119.000], ["M9", 473.400, 125.000], ["M9", 473.400, 131.000], ["M9", 473.400, 169.000], ["M9", 473.400, 175.000], ["M9", 473.400, 181.000], ["M9", 473.400, 219.000], ["M9", 473.400, 225.000], ["M9", 473.400, 231.000], ["M9", 523.400, 19.000], ["M9", 523.400, 25.000], ["M9", 523.400, 31.000], ["M9", 523.400, 69.000], ["M9", 523.400, 75.000], ["M9", 523.400, 81.000], ["M9", 523.400, 119.000], ["M9", 523.400, 125.000], ["M9", 523.400, 131.000], ["M9", 523.400, 169.000], ["M9", 523.400, 175.000], ["M9", 523.400, 181.000], ["M9", 523.400, 219.000], ["M9", 523.400, 225.000], ["M9", 523.400, 231.000]]
sources.VSS = [["M9", 48.400, 44.000], ["M9", 48.400, 50.000], ["M9", 48.400, 56.000], ["M9", 48.400, 94.000], ["M9", 48.400, 100.000], ["M9", 48.400, 106.000], ["M9", 48.400, 144.000], ["M9", 48.400, 150.000], ["M9", 48.400, 156.000], ["M9", 48.400, 194.000], ["M9", 48.400, 200.000], ["M9", 48.400, 206.000], ["M9", 48.400, 244.000], ["M9", 48.400, 250.000], ["M9", 48.400, 256.000], ["M9", 98.400, 44.000], ["M9", 98.400, 50.000], ["M9", 98.400, 56.000], ["M9", 98.400, 94.000], ["M9", 98.400, 100.000], ["M9", 98.400, 106.000], ["M9", 98.400, 144.000], ["M9", 98.400, 150.000], ["M9", 98.400, 156.000], ["M9", 98.400, 194.000], ["M9", 98.400, 200.000], ["M9", 98.400, 206.000], ["M9", 98.400, 244.000], ["M9", 98.400, 250.000], ["M9", 98.400, 256.000], ["M9", 148.400, 44.000], ["M9", 148.400, 50.000], ["M9", 148.400, 56.000], ["M9", 148.400, 94.000], ["M9", 148.400, 100.000], ["M9", 148.400, 106.000], ["M9", 148.400, 144.000], ["M9", 148.400, 150.000], ["M9", 148.400, 156.000], ["M9", 148.400, 194.000], ["M9", 148.400, 200.000], ["M9", 148.400, 206.000], ["M9", 148.400, 244.000], ["M9", 148.400, 250.000], ["M9", 148.400, 256.000], ["M9", 198.400, 44.000], ["M9", 198.400, 50.000], ["M9", 198.400, 56.000], ["M9", 198.400, 94.000], ["M9", 198.400, 100.000], ["M9", 198.400, 106.000], ["M9", 198.400, 144.000], ["M9", 198.400, 150.000], ["M9", 198.400, 156.000], ["M9", 198.400, 194.000], ["M9", 198.400, 200.000], ["M9", 198.400, 206.000], ["M9", 198.400, 244.000], ["M9", 198.400, 250.000], ["M9", 198.400, 256.000], ["M9", 248.400, 44.000], ["M9", 248.400, 50.000], ["M9", 248.400, 56.000], ["M9", 248.400, 94.000], ["M9", 248.400, 100.000], ["M9", 248.400, 106.000], ["M9", 248.400, 144.000], ["M9", 248.400, 150.000], ["M9", 248.400, 156.000], ["M9", 248.400, 194.000], ["M9", 248.400, 200.000], ["M9", 248.400, 206.000], ["M9", 248.400, 244.000], ["M9", 248.400, 250.000], ["M9", 248.400, 256.000], ["M9", 298.400, 44.000], ["M9", 298.400, 50.000], ["M9", 298.400, 56.000], ["M9", 298.400, 94.000], ["M9", 298.400, 100.000], ["M9", 298.400, 106.000], ["M9", 298.400, 144.000], ["M9", 298.400, 150.000], ["M9", 298.400, 156.000], ["M9", 298.400, 194.000], ["M9", 298.400, 200.000], ["M9", 298.400, 206.000], ["M9", 298.400, 244.000], ["M9", 298.400, 250.000], ["M9", 298.400, 256.000], ["M9", 348.400, 44.000], ["M9", 348.400, 50.000], ["M9", 348.400, 56.000], ["M9", 348.400, 94.000], ["M9", 348.400, 100.000], ["M9", 348.400, 106.000], ["M9", 348.400, 144.000], ["M9", 348.400, 150.000], ["M9", 348.400, 156.000], ["M9", 348.400, 194.000], ["M9", 348.400, 200.000], ["M9", 348.400, 206.000], ["M9", 348.400, 244.000], ["M9", 348.400, 250.000], ["M9", 348.400, 256.000], ["M9", 398.400, 44.000], ["M9", 398.400, 50.000], ["M9", 398.400, 56.000], ["M9", 398.400, 94.000], ["M9", 398.400, 100.000], ["M9", 398.400, 106.000], ["M9", 398.400, 144.000], ["M9", 398.400, 150.000], ["M9", 398.400, 156.000], ["M9", 398.400, 194.000], ["M9", 398.400, 200.000], ["M9", 398.400, 206.000], ["M9", 398.400, 244.000], ["M9", 398.400, 250.000], ["M9", 398.400, 256.000], ["M9", 448.400, 44.000], ["M9", 448.400, 50.000], ["M9", 448.400, 56.000], ["M9", 448.400, 94.000], ["M9", 448.400, 100.000], ["M9", 448.400, 106.000], ["M9", 448.400, 144.000], ["M9", 448.400, 150.000], ["M9", 448.400, 156.000], ["M9", 448.400, 194.000], ["M9", 448.400, 200.000], ["M9", 448.400, 206.000], ["M9", 448.400, 244.000], ["M9", 448.400, 250.000], ["M9", 448.400, 256.000], ["M9", 498.400, 44.000], ["M9", 498.400, 50.000], ["M9", 498.400, 56.000], ["M9", 498.400, 94.000], ["M9", 498.400, 100.000], ["M9", 498.400, 106.000], ["M9", 498.400, 144.000], ["M9", 498.400, 150.000], ["M9", 498.400, 156.000], ["M9", 498.400, 194.000], ["M9", 498.400, 200.000], ["M9", 498.400, 206.000], ["M9", 498.400, 244.000], ["M9", 498.400, 250.000], ["M9", 498.400, 256.000]]
