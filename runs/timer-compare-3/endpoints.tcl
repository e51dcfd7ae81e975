# Generator of the endpoint tables of the timer comparison run record 3: the worst endpoints of one
# level at one corner, timed in the session's tool on a given layout and parasitics.
#   TIMER_LIBS      Liberty files, in order
#   TIMER_DB        the layout's database, readable by the session's tool
#   TIMER_SDC       the level's functional-mode constraints
#   TIMER_SPEF      parasitics
#   TIMER_CORNER    ss (setup) or ff (hold)
#   TIMER_OUT       the table written
#   TIMER_SETTINGS  optional script sourced after the libraries (the router's timer settings)
#   TIMER_MEASURE   optional: the port budgets count from the reference register's arrivals, as in
#                   the flow's slow ECO sessions (flow/scripts/port_reference.tcl)
#   TIMER_COUNT     endpoints reported (300)
foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
  source $::env(TIMER_SETTINGS)
}
read_db $::env(TIMER_DB)
# parasitics first, so that the constraints choose the port budgets' reference register on them
read_spef $::env(TIMER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMER_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TIMER_MEASURE)] && $::env(TIMER_MEASURE) ne ""} {
  source [file join [file dirname [info script]] .. .. flow scripts port_reference.tcl]
  dict for {name problem} [measure_port_reference] {
    error "endpoints: $problem"
  }
  read_sdc $::env(TIMER_SDC)
  set_propagated_clock [all_clocks]
}
set delay [dict get {ss max ff min} $::env(TIMER_CORNER)]
set count [expr {[info exists ::env(TIMER_COUNT)] ? $::env(TIMER_COUNT) : 300}]
with_output_to_variable text [list report_checks -path_delay $delay -group_path_count $count \
  -endpoint_path_count 1 -format end -digits 4]
set out [open $::env(TIMER_OUT) w]
puts $out $text
close $out
