source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/route.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build/6_congestion.rpt -verbose
checkpoint 6_1_global_route

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
checkpoint 6_2_global_repair

# detailed route
detailed_route_clean $build/6_route_drc.rpt
check_antennas -report_file $build/6_route_antenna.rpt
checkpoint 6_route

# extraction drops the router's patches, so it comes after the checkpoint
extract_routed $build/6_route.spef
read_routed $build/6_route.spef
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
