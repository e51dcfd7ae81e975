source [file join [file dirname [file dirname [file normalize [info script]]]] scripts load.tcl]

read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}
