source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/eco.tcl

# One corner a session: the fast one repairs hold alone, the slow one slew, setup and hold, and a
# sizing-only session at the slow one may follow the fast one.
set corner $::env(FLOW_CORNER)
set output $::env(FLOW_ECO_OUTPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc extract {name} {
  global build
  extract_routed $build/$name.spef
  read_routed $build/$name.spef
}

proc report_state {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract ${output}_before
if {$corner in $port_reference_corners} {
  source [file join [file dirname [info script]] port_reference.tcl]
  dict for {name problem} [measure_port_reference] {
    error "eco: $problem"
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
report_state

# nets the router left with violations are routed again
set drc_nets [dict create]
if {[info exists ::env(FLOW_ECO_DRC)]} {
  set file [open $::env(FLOW_ECO_DRC)]
  foreach name [regexp -all -inline {net:(\S+)} [read $file]] {
    if {![string match net:* $name]} {
      dict set drc_nets $name 1
    }
  }
  close $file
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repairs
global_route -start_incremental
if {[info exists ::env(FLOW_ECO_SIZING_ONLY)]} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal
} elseif {$corner eq $slow_corner} {
  # Repair skips nets that case analysis holds constant, and so the scan enable's tree, whose slew
  # sign-off still judges. Its case is released for the repair and the constraints read again after.
  foreach port $case_released_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $eco_slew_margin
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
} else {
  repair_timing -hold -hold_margin $eco_fast_hold_margin
}
detailed_placement
check_placement -verbose

# wires of every net on a new, resized or moved cell come off, and the router lays them again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set marked 0
foreach name [dict keys $drc_nets] {
  if {[$block findNet $name] ne "NULL" && ![dict exists $touched $name]} {
    dict set touched $name 1
    incr marked
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new or changed, [dict size $touched] nets to route again, $marked of them for router violations"
global_route -end_incremental

if {[dict size $touched]} {
  detailed_route_clean $build/${output}_drc.rpt
} else {
  detailed_route -check_only -output_drc $build/${output}_drc.rpt
}
check_antennas -report_file $build/${output}_antenna.rpt
checkpoint $output

extract $output
report_design_area
report_clock_skew
report_clock_latency
report_state
