source [file join [file dirname [file dirname [file normalize [info script]]]] scripts load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(FLOW_REPORT) w]

proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# cells, taps and macros
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macros 0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
    set tap_area [expr {$tap_area + [area_of $master]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts $output [format "cells %d (scan flops %d), cell area %.1f um2" $cells $scan_flops $cell_area]
puts $output [format "taps %d, area %.1f um2" $taps $tap_area]
puts $output [format "macros %d, area %.1f um2" $macros $macro_area]
puts $output [format "utilization %.1f%% of the core (%.1f um2), cells, taps and macros" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]
puts $output [format "row utilization %.1f%% of the rows (%.1f um2), cells and taps" \
  [expr {100.0 * ($cell_area + $tap_area) / $row_area}] $row_area]

# where the units came to lie, against the partitions
set sums [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_writer\.g_lane\\?\[(\d+)\\?\]\.u_(alloc|beat)\.} $name -> lane kind]} {
    set key "lane $lane $kind"
  } elseif {[regexp {^u_dispatch\.stage(\d)\\?\[} $name -> stage]} {
    set key "dispatch stage $stage"
  } elseif {[regexp {^(u_walker|u_ahb_regs|u_cdc_\w+|u_sensor_if|u_stall|u_frame_ctrl|u_writer\.u_\w+)[.\\]} $name -> unit]} {
    set key $unit
  } else {
    continue
  }
  set box [$inst getBBox]
  dict lappend sums $key [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
foreach key [lsort -dictionary [dict keys $sums]] {
  set xs [dict get $sums $key]
  set mean [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set spread [expr {sqrt([::tcl::mathop::+ {*}[lmap x $xs {expr {($x - $mean) ** 2}}]] / [llength $xs])}]
  puts $output [format "%-22s %5d registers, mean x %6.1f um, spread %5.1f um" $key [llength $xs] $mean $spread]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    puts $output [format "%-22s x %6.1f to %6.1f um" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
puts $output [format "worst setup slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]
close $output

# routing estimate; the router's overflow lines are taken from the log
set_routing_layers -signal $signal_layers
global_route -allow_congestion -verbose -congestion_report_file $build/4_place_congestion.rpt
