set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(FLOW_THREADS)

source $flow_dir/$level/config.tcl

# An output is written beside its old copy and replaces it only when its content differs, so that a
# stage run again on the same inputs keeps the dates of its outputs, and the GDS that a sign-off run
# has judged stays the one it judged.
proc staged {path} {
  return "[file rootname $path].new[file extension $path]"
}

proc settle {path} {
  set written [staged $path]
  if {[file exists $path] && ![catch {exec cmp -s $path $written}]} {
    file delete $written
    puts "unchanged: $path"
  } else {
    file rename -force $written $path
  }
}

proc checkpoint {name} {
  global build
  write_db [staged $build/$name.odb]
  settle $build/$name.odb
}

proc write_view {name} {
  global build
  write_def [staged $build/$name.def]
  settle $build/$name.def
  write_verilog [staged $build/$name.v]
  settle $build/$name.v
}

# Detailed routing, called again while violations are left, up to route_calls calls in all (the
# level's setting): the router ends a call when those left look fixed in place, and a further call
# on its wires may clear them.
proc detailed_route_clean {report} {
  global bottom_routing_layer top_routing_layer route_calls
  for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer $bottom_routing_layer \
      -top_routing_layer $top_routing_layer -verbose 1
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "detailed route call $call: $count violations"
    if {$count == 0} {
      break
    }
  }
}

# libraries
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

if {![info exists ::env(FLOW_INPUT_DB)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
}

set ::skip_port_drivers [info exists ::env(FLOW_SKIP_PORT_DRIVERS)]
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
