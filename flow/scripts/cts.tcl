source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/cts.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# port buffers: every port that is not on a net of its own with one buffer gets one beside its pin,
# and an output's other loads stay on the driver's side
proc is_buffer {iterm} {
  regexp {^BUF} [[[$iterm getInst] getMaster] getName]
}
set port_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $unbuffered_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] -buffer_name port_buffer
  if {[$bterm getIoType] eq "OUTPUT"} {
    set port_net [$bterm getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set driver_net [[$buffer findITerm A] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $driver_net
      }
    }
  }
  incr port_buffers
}
puts "port buffers: $port_buffers inserted"

# Memory clock pins come off the clock net before the tree is built, or the builder puts them on a
# macro tree of their own with a different latency. Each memory gets a buffer beside its clock pins,
# which the builder then takes as one more sink of the register tree.
set dbu [$block getDbUnitsPerMicron]
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set offset [expr {round($macro_clock_buffer_offset * $dbu)}]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterms {}
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  if {![llength $iterms]} {
    continue
  }
  set clock_net [[lindex $iterms 0] getNet]
  set px 0
  set py 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr px $x
    incr py $y
    $iterm disconnect
  }
  set px [expr {$px / [llength $iterms]}]
  set py [expr {$py / [llength $iterms]}]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set leaf [odb::dbNet_create $block clknet_macro_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  if {$px < $die_center} {
    set bx [expr {$px + $offset}]
  } else {
    set bx [expr {$px - $offset - [$buffer_master getWidth]}]
  }
  $buffer setLocation $bx [expr {$py - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "clock tree: $index memories clocked through a buffer of their own"
global_connect
detailed_placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr $clock_ndr

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
checkpoint 5_cts
