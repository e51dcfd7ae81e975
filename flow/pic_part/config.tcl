set target_utilization 0.62
# cell area from the scan netlist to the routed layout (taps, ties, clock tree and repair), as
# measured on the first routed partition: 7,206.6 um2 grew to 7,939.2 um2
set layout_growth 1.10
set aspect_ratio 1.5
set core_margin 1.08
set site_name asap7sc7p5t

set signal_layers M2-M6
set pin_layers {M3 M5}
set power_pin_layer M6

set macro_master fakeregfile_128x64
set macro_halo 2.0
set macro_column_gap 4.32
set macro_row_gap 1.35
set macro_pin_layer M4
set macro_via_layer M5
set macro_track_pin {rdata_out[0]}
set lane_pattern {lane\W*(\d+)}

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 6.0

set scan_chains 8
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set place_density 0.72
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
