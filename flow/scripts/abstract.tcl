source [file join [file dirname [info script]] load.tcl]

# one corner a session, from the routed layout with its tree
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_routed [staged $build/final_$corner.spef]
settle $build/final_$corner.spef
read_spef $build/final_$corner.spef
report_clock_latency
write_timing_model -library_name ${level}_$corner -cell_name $level [staged $build/${level}_$corner.lib]
settle $build/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [staged $build/$level.lef]
  settle $build/$level.lef
}
