# The bumps' feed points on the M9 straps are in the generated sources file, which
# flow/pic_top/bump_sources.py writes from the top's finished DEF.
include = ["signoff/pic_top.limits.toml", "signoff/pic_top.sources.toml"]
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
model = ["tb/pic_tb_regfile_pkg.sv", "sim/fakeregfile_128x64.sv"]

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
from = ["core_rst_n"]
to = ["u_core_gate_sync.stage"]
modes = ["func"]
reason = "core reset pin into the second two-flop reset synchronizer, whose output gates the handshake outputs"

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
scheme = "synchroniser"
from = ["u_cdc_command.request", "u_cdc_command.acknowledge", "u_cdc_temperature.request", "u_cdc_temperature.acknowledge"]
stages = 3
reason = "request and acknowledge toggles of the command and temperature handshakes, detected after three flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_ctrl.status_ready", "u_frame_ctrl.status_frame_open", "u_frame_ctrl.status_flushing", "u_frame_ctrl.status_run", "u_frame_ctrl.status_done", "u_writer.u_master.axi_error", "u_writer.u_pointer.pool_overflow"]
reason = "core state levels, each through two flip-flops of its own; no decision at the bus reads two of them together (a FLUSH is judged on status_run alone), so their skew of a cycle at a change is harmless"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_command.flush", "u_cdc_command.list_base", "u_cdc_command.pool_base", "u_cdc_command.pool_chunks"]
reason = "command payload, held by the hclk side from the request toggle until the acknowledge and taken when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_command.refused"]
reason = "command verdict, written by the core with the acknowledge toggle and held until the next command, read when the synchronized acknowledge is seen"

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

# Fixed fields of the single-beat writes, and inputs that the protocols carry but the block never
# needs (interface, Ports).
[[allow]]
what = "constant_output"
names = ["axi_awid[0]", "axi_awid[1]", "axi_awid[2]", "axi_awid[3]", "axi_awlen[0]",
  "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]",
  "axi_awlen[7]", "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]", "axi_awburst[0]",
  "axi_awburst[1]", "axi_awcache[0]", "axi_awcache[1]", "axi_awcache[2]", "axi_awcache[3]",
  "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]", "axi_wlast"]
reason = "AXI write fields fixed by the write format: AWID 0, AWLEN 0, AWSIZE 5, AWBURST INCR, AWCACHE 0, AWPROT 0, WLAST 1"

[[allow]]
what = "unread_input"
names = ["prim_data[116]", "prim_data[117]", "prim_data[118]", "prim_data[119]",
  "prim_data[120]", "prim_data[121]", "prim_data[122]", "prim_data[123]", "prim_data[124]",
  "prim_data[125]", "prim_data[126]", "prim_data[127]", "prim_data[128]", "prim_data[129]",
  "prim_data[130]", "prim_data[131]", "prim_data[132]", "prim_data[133]", "prim_data[134]",
  "prim_data[135]", "prim_data[136]", "prim_data[137]", "prim_data[138]", "prim_data[139]",
  "prim_data[140]", "prim_data[141]", "prim_data[142]", "prim_data[143]", "prim_data[144]",
  "prim_data[145]", "prim_data[146]", "prim_data[147]", "prim_data[148]", "prim_data[149]",
  "prim_data[150]", "prim_data[151]", "prim_data[152]", "prim_data[153]", "prim_data[154]",
  "prim_data[155]", "prim_data[156]", "prim_data[157]", "prim_data[158]", "prim_data[159]",
  "axi_bid[0]", "axi_bid[1]", "axi_bid[2]", "axi_bid[3]", "axi_bresp[0]", "ahb_haddr[0]",
  "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]",
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
  "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
  "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]",
  "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "reserved primitive bits, the single write ID, bresp bit 0 (SLVERR and DECERR both set bit 1), AHB-Lite address bits outside the word offsets [7:2], htrans bit 0 (NONSEQ and SEQ both set bit 1), hburst and hprot"
