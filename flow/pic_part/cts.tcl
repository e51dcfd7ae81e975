set port_buffer_cell BUFx2_ASAP7_75t_R
set unbuffered_ports {}

# The platform's clock wire estimate is 51 ohm/um, M5 carries the tree at about 19.
set clock_wire_layer M5
set clock_port core_clk
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_ndr half
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx6f_ASAP7_75t_SL
set macro_clock_buffer_offset 3.0

set cts_setup_margin 10
set cts_hold_margin 15
