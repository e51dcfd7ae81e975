# Chimaera-PIC lane-pair partition (pic_part), hardened once and placed four times.
kind = "block"
kit = "asap7"
cells = 88000                  # ceiling: twice the 44,000 cells per partition that the first synthesis gave

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% rail budget; the top holds 2%

[routing]
top_layer = "M6"               # partitions route on M1 to M6
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.010, 0.025]

[power]
corner = "SS"
# No macro_mw: the register file's Liberty already carries its power, and macro_mw would add to it.

# Outline at 62% utilization, 1.5 times as high as wide (122.472 x 183.708 um = 22,499 um2), with 1% room.
[[goal]]
figure = "die_area_um2"
max = 22725
