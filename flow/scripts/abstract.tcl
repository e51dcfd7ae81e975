source [file join [file dirname [info script]] load.tcl]

set corner $::env(FLOW_CORNER)
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
