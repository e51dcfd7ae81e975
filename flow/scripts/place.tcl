source [file join [file dirname [info script]] load.tcl]

# first placement, for the scan order
global_placement -density $place_density -pad_left 1 -pad_right 1

# one tie cell beside each load, since a shared one fans out to every macro's write mask
foreach tie $tie_cells {
  repair_tie_fanout $tie
}
source [file join [file dirname [info script]] scan_stitch.tcl]
checkpoint 4_1_scan_stitch

# timing-driven placement of the stitched netlist
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -incremental
estimate_parasitics -placement
repair_design
detailed_placement
checkpoint 4_2_place_repair

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
checkpoint 4_place
write_view 4_place
