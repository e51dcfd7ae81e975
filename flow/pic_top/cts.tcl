# The platform's clock wire estimate is 51 ohm/um, M5 carries the tree at about 19.
set clock_wire_layer M5
set clock_port core_clk
set fabric_clock_port hclk
set partition_clock_pin core_clk

# trunk
set trunk_buffer BUFx12f_ASAP7_75t_SL
set split_buffer BUFx16f_ASAP7_75t_SL
set trunk_segment 90.0
set trunk_ndr_name clock_trunk

# Every buffer of the H stands this far west of its ideal point, so that all four leaves miss the
# tile-state macros below the partition clock pins by the same amount and the H stays symmetric.
set trunk_offset 6.5

# Mean pin-to-register latency inside the partition at SS. The partition's timing view gives it
# (min and max_clock_tree_path of its clock pin) once written with a tree. A view written from the
# placed partition has ideal clocks, and then this value from its tree report stands in.
set partition_insertion 195.0

# taps for the top's own registers, and the pads that bring them up to the partitions' registers
set tap_buffer BUFx12f_ASAP7_75t_SL
set pad_buffer BUFx6f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_R
set pad_delay 22.0
set pad_tolerance 10.0
set pad_rounds 3

# register trees below the taps
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_sink_slew 70
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_ndr half

# Clock gates are copied per region of their registers and each copy stands at the centroid of its
# own. A region is split in two along its longer side while it spans more than gate_region_span or
# holds more than gate_region_sinks, and never below gate_region_least.
set gate_region_span 45.0
set gate_region_sinks 128
set gate_region_least 8
set gate_sizes {16 ICGx2_ASAP7_75t_L 48 ICGx4_ASAP7_75t_L 1000000 ICGx8DC_ASAP7_75t_L}

# Every gate has a chain of its own from the gate tap of its quarter, headed in the band's top row
# above the gate and running straight down to it. All chains have the same number of stages, so that
# the gate's depth does not depend on where the placer put its registers, and the cell is picked
# by the length of one stage. With three stages 264 of 615 groups came in past the target on one
# placement and had to be moved up their chains, with two it was 12.
set gate_chain_stages 2
set gate_chain_cells {12 BUFx4f_ASAP7_75t_SL 24 BUFx6f_ASAP7_75t_SL 1000000 BUFx8_ASAP7_75t_SL}

# budget of the specification's clocking section, over both levels
set clock_insertion_limit 650.0
set clock_skew_limit 120.0
set clock_group_offset_limit 40.0

set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL

set cts_setup_margin 10
set cts_hold_margin 5
