source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/hold.tcl

# The session holds one corner, the fast one, where the memories' 50 ps hold binds. Setup is
# repaired at the slow corner in the stages before and after.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $fast_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_tns -min
report_worst_slack -max
checkpoint 5_2_hold
