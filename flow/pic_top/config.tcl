set site_name asap7sc7p5t
set core_margin 1.08

set signal_layers M2-M7
set pin_hor_layers {M4 M6}
set pin_ver_layers {M3 M5}
set scan_out_width 8.0

# outline: four partitions in a row along the north edge over a band of top logic
set partition_master pic_part
set partition_count 4
set channel_width 10.0
set channel_limit 12.0
set band_height 75.0
set edge_margin 10.0
set aspect_ratio 2.0

# macros of the band
set regfile_master fakeregfile_128x64
set regfile_clearance 6.0
set slice_room 20.0
set queue_ram_master fakeram7_64x256
set queue_gap 24.0
set sensor_master td_sensor
set sensor_height_above_edge 8.0
set sensor_keepout 4.0
set sensor_corridor 12.0

# memory pins go on tracks of their layer, midway between tracks of the layer above
set memory_pin_layer M4
set memory_via_layer M5
set regfile_pin {rdata_out[0]}
set queue_ram_pin {rd_out[0]}

# rows stop this far from every macro, which also keeps the sensor's ring free of taps
set macro_halo 4.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 6.0

# Regions fence registers found by name together with the logic that feeds only them. The placer
# closes a region to every other cell, so each box covers only what its cells need at
# region_density. The beat slices stay free, because fenced as well they left the queue end of the
# band too little room and timing there got worse. At a density of 0.6 and 40 um wide arbiter
# boxes, hold and repair buffers filled the rows west of lane 2's tile-state macro to 77%, and the
# router left 300 to 1,400 violations there. At 0.5 and 80 um the top routes clean.
set placement_regions 1
set region_groups {dispatch walker fabric alloc arbiter}
set arbiter_width 80.0
set region_type INCLUSIVE
set region_density 0.5

# chains 0 to 7 run through the partitions, chain 8 holds the hclk flops
set scan_chains 9
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set place_density 0.5
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}

# port buffers after placement; the scan enable is held by case analysis and gets its tree then
set clock_ports {core_clk hclk}
set port_buffer_cell BUFx2_ASAP7_75t_R
set case_ports {scan_en}
# The cells' own limit at SE is 320 ps. The tree is repaired a quarter inside it and held to
# 250 ps at placement, to leave room for routed wire.
set enable_slew_margin 25
set enable_max_slew 250.0

# Bumps of the integration notes, with a group of M9 straps of the bump's net under each column
# (M8 and M9 allow no wire wider than 2 um). Columns are offsets from each partition's centre line,
# because sign-off draws a partition's current there.
set bump_pitch 50.0
set bump_partition_pitch 25.0
set bump_first {VDD 25.0 VSS 50.0}
set bump_partition_columns {VSS -37.5 VDD -12.5 VSS 12.5 VDD 37.5}
set bump_channel_columns {VSS VDD VSS}
set bump_end_columns {VDD -62.5 VSS 62.5}
set bump_pad 16.0
set bump_strap_width 1.6
set bump_strap_spacing 1.0
set bump_strap_count 8
