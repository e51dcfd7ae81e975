# Endpoints that a set of constraints leaves unconstrained on the routed top, as a sorted list, so
# that the written constraints can be compared with the flow's own.

source [file join [file dirname [info script]] read_inputs.tcl]
require_env {CHECK_LEFS CHECK_LIBS CHECK_NETLIST CHECK_SDC CHECK_OUTPUT}
read_views $::env(CHECK_LEFS) $::env(CHECK_LIBS)
read_verilog $::env(CHECK_NETLIST)
link_design pic_top
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set endpoints {}
foreach line [split $listing "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend endpoints $name
  }
}
if {![regexp {There are (\d+) unconstrained endpoints} $listing -> count]} {
  set count 0
}
if {$count != [llength $endpoints]} {
  puts "ERROR the report counts $count unconstrained endpoints and lists [llength $endpoints]"
  exit 1
}
set output [open $::env(CHECK_OUTPUT) w]
puts -nonewline $output [join [lsort $endpoints] "\n"]
close $output
puts "$::env(CHECK_SDC): $count unconstrained endpoints"
