# Chimaera-PIC lane-pair partition (pic_part), hardened once and placed four times.
kind = "block"
kit = "asap7"
cells = 120000                 # ceiling: twice the planned 60,000 cells per partition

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
macro_mw = { fakeregfile_128x64 = 1.5 }
