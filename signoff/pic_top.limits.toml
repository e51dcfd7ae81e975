# Chimaera-PIC subsystem top (pic_top): bin walker, allocator, write queue, AXI and AHB-Lite,
# the thermal and droop sensor, and four copies of the hardened partition pic_part.
kind = "block"
kit = "asap7"
cells = 110000                 # ceiling: twice the 55,000 cells of the top's own logic that the first synthesis gave

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% rail budget; each partition holds 1%

[routing]
top_layer = "M7"               # signals up to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# Clocks. The first entry that matches binds, so each names its modes.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                # fabric clock, 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz on every clock
uncertainty_ns = [0.010, 0.025]

# Port budgets in functional mode, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["prim_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan shift: every timed port, as a share of the 5 ns shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Driver and load of every port, clocks and resets included, in every mode.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[power]
corner = "SS"
# No macro_mw: the memories' Liberty and the sensor's own Liberty already carry their power, and
# macro_mw would add to it.

[[goal]]
figure = "bench_entries_per_cycle"       # FIGURE entries_per_cycle, printed by the bench's workload run
min = 7.9

[[goal]]
figure = "bench_droop_latency_cycles"    # FIGURE droop_latency_cycles, printed by the bench's droop run
max = 4

# 2:1 outline around the row of four partitions at 62% utilization with channels of at most 12 um
# (557.28 x 278.64 um = 155,280 um2), with 2% room.
[[goal]]
figure = "die_area_um2"
max = 158400
