source [file join [file dirname [file dirname [file normalize [info script]]]] scripts load.tcl]
source $flow_dir/$level/cts.tcl

set db [ord::get_db]
set trunk_cells {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $clock_wire_layer

proc um {value} {
  expr {$value / double($::dbu)}
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "no LEF master $name"
  }
  return $found
}

# Clock nets are named clknet_*, because a netlist may not give a net and a cell one name.
proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A trunk cell goes to the nearest spot of the row segment that holds it, clear of taps and of
# the trunk cells placed before it. It is FIRM at once, so that legalization moves the other cells
# out of its way. Left movable, the trunk was pushed up to 30 um into the band, where the two halves
# of the H no longer matched.
proc blocked_spans {y} {
  set target [expr {round($::row_y($y) * $::dbu)}]
  set spans {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] > $target || [$box yMax] <= $target} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [lsearch -exact $::trunk_cells $inst] >= 0} {
      lappend spans [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  return $spans
}

proc free_spot {spot width spans} {
  foreach span $spans {
    lassign $span lx ux
    if {$spot < $ux - 1e-6 && $spot + $width > $lx + 1e-6} {
      return 0
    }
  }
  return 1
}

proc row_spot {x y width} {
  set spans [blocked_spans $y]
  set best {}
  foreach row $::rows_at_y {
    lassign $row lx ux
    set sites [expr {int(floor(($ux - $lx - $width) / $::site_width + 1e-6))}]
    if {$sites < 0} {
      continue
    }
    set near [expr {max(0, min($sites, int(round(($x - $lx) / $::site_width))))}]
    for {set step 0} {$step <= $sites} {incr step} {
      set found {}
      foreach site [list [expr {$near - $step}] [expr {$near + $step}]] {
        if {$site < 0 || $site > $sites} {
          continue
        }
        set spot [expr {$lx + $site * $::site_width}]
        if {[free_spot $spot $width $spans]} {
          set found $spot
          break
        }
      }
      if {$found ne {}} {
        if {$best eq {} || abs($found - $x) < abs($best - $x)} {
          set best $found
        }
        break
      }
    }
  }
  if {$best eq {}} {
    error [format "no row room for a clock cell near %.3f %.3f" $x $y]
  }
  return $best
}

proc place_clock_cell {name master_name x y} {
  set cell_master [master $master_name]
  set width [um [$cell_master getWidth]]
  set ::rows_at_y [rows_at $y]
  set spot [row_spot $x $y $width]
  set inst [odb::dbInst_create $::block $cell_master $name]
  $inst setOrient $::row_orient($y)
  $inst setLocation [expr {round($spot * $::dbu)}] [expr {round($::row_y($y) * $::dbu)}]
  $inst setPlacementStatus FIRM
  lappend ::trunk_cells $inst
  if {abs($spot - $x) > 0.5} {
    puts [format "clock trunk: %s moved %.3f um from %.3f to a free row spot" $name [expr {$spot - $x}] $x]
  }
  return $inst
}

# row segments on the row at or just below y
proc rows_at {y} {
  set target [expr {round($y * $::dbu)}]
  set best -1
  foreach row [$::block getRows] {
    set ly [[$row getBBox] yMin]
    if {$ly <= $target && $ly > $best} {
      set best $ly
    }
  }
  set ::row_y($y) [um $best]
  set segments {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $best} {
      lappend segments [list [um [$box xMin]] [um [$box xMax]]]
      set ::row_orient($y) [$row getOrient]
    }
  }
  return $segments
}

proc nearest_row_spot {x y width} {
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set lx [um [$box xMin]]
    set ux [expr {[um [$box xMax]] - $width}]
    set spot_x [expr {min(max($x, $lx), $ux)}]
    set spot_x [expr {$lx + floor(($spot_x - $lx) / $::site_width) * $::site_width}]
    set spot_y [um [$box yMin]]
    set distance [expr {abs($spot_x - $x) + abs($spot_y + [um [$box dy]] / 2 - $y)}]
    if {$best eq {} || $distance < [lindex $best 2]} {
      set best [list $spot_x $spot_y $distance]
    }
  }
  lrange $best 0 1
}

proc drive {inst net} {
  [$inst findITerm Y] connect $net
}

proc load {inst net} {
  [$inst findITerm A] connect $net
}

foreach lib [$db getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site_width [um [$found getWidth]]
  }
}

# sinks of the clock before the tree
set root_net [[$block findBTerm $clock_port] getNet]
set partitions {}
set sinks {}
set memory_pins [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set cell [$inst getMaster]
  if {[$cell getName] eq $partition_master} {
    lappend partitions $inst
  } elseif {[$cell isBlock]} {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} {
      error "clock reaches [$inst getName]/[[$iterm getMTerm] getName], which is no known memory clock pin"
    }
    dict lappend memory_pins [$inst getName] $iterm
  } else {
    lappend sinks $iterm
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != $partition_count} {
  error "clock reaches [llength $partitions] partitions, expected $partition_count"
}
set pin_x {}
set pin_y {}
foreach inst $partitions {
  lassign [[$inst findITerm $partition_clock_pin] getAvgXY] found x y
  lappend pin_x [um $x]
  lappend pin_y [um $y]
}
puts "clock trunk: partition clock pins at x [lmap x $pin_x {format %.3f $x}], y [format %.3f [lindex $pin_y 0]]"

# Each memory gets a buffer beside its clock pins, so that the tree takes it as one more sink of
# the register tree. Left on the clock net, the memories would get a macro tree with its own latency.
set buffer_master [master $macro_clock_buffer]
set index 0
dict for {name iterms} $memory_pins {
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
  set leaf [clock_net clknet_macro_$index]
  drive $buffer $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  # The buffer takes the row spot nearest to the pins. The macro's halo has no rows, and a spot
  # left to the legalizer could end far from the pins.
  lassign [nearest_row_spot [um $px] [um $py] [um [$buffer_master getWidth]]] bx by
  set bx [expr {round($bx * $dbu)}]
  set by [expr {round($by * $dbu)}]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED

  # Placement regions are closed to other cells, so a buffer inside one joins it, or the
  # legalizer takes it out of the region and away from the pins.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$bx >= [$box xMin] && $bx < [$box xMax] && $by >= [$box yMin] && $by < [$box yMax]} {
        $region addInst $buffer
      }
    }
  }
  lappend sinks [$buffer findITerm A]
  incr index
}
puts "clock trunk: $index memories clocked through a buffer of their own"

# H points: leaves under the partition pins, branches between pairs, the split between branches
set trunk_y [lindex $pin_y 0]
set leaf_x [lmap x $pin_x {expr {$x - $trunk_offset}}]
set branch_x [list [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2.0}] \
  [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2.0}]]
set split_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2.0}]

set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [$port_box yMin]]
set core_ly [um [[$block getCoreArea] yMin]]

# root at the port, then north to the trunk row and east to the split
set trunk_nets {}
set root [place_clock_cell clk_trunk_root $trunk_buffer $port_x [expr {$core_ly + 0.3}]]
load $root $root_net
set previous $root
set points {}
set rise [expr {$trunk_y - $core_ly}]
set steps [expr {int(ceil($rise / $trunk_segment))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list $port_x [expr {$core_ly + $rise * $step / double($steps)}]]
}
set run [expr {$split_x - $port_x}]
set steps [expr {int(ceil($run / $trunk_segment))}]
for {set step 1} {$step < $steps} {incr step} {
  lappend points [list [expr {$port_x + $run * $step / double($steps)}] $trunk_y]
}
set index 0
foreach point $points {
  set net [clock_net clknet_trunk_$index]
  lappend trunk_nets $net
  drive $previous $net
  set repeater [place_clock_cell clk_trunk_rep_$index $trunk_buffer {*}$point]
  load $repeater $net
  set previous $repeater
  incr index
}
set net [clock_net clknet_trunk_$index]
lappend trunk_nets $net
drive $previous $net
set split [place_clock_cell clk_trunk_split $split_buffer $split_x $trunk_y]
load $split $net

# the H
set split_net [clock_net clknet_trunk_h]
lappend trunk_nets $split_net
drive $split $split_net
set taps {}
set gate_taps {}
foreach side {0 1} {
  set branch [place_clock_cell clk_branch_$side $split_buffer [lindex $branch_x $side] $trunk_y]
  load $branch $split_net
  set branch_net [clock_net clknet_branch_$side]
  lappend trunk_nets $branch_net
  drive $branch $branch_net
  foreach part [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set x [lindex $leaf_x $part]
    set leaf [place_clock_cell clk_leaf_$part $trunk_buffer $x $trunk_y]
    load $leaf $branch_net
    set leaf_net [clock_net clknet_leaf_$part]
    lappend trunk_nets $leaf_net
    drive $leaf $leaf_net
    [[lindex $partitions $part] findITerm $partition_clock_pin] disconnect
    [[lindex $partitions $part] findITerm $partition_clock_pin] connect $leaf_net

    # the top's registers of this quarter hang off a tap beside the leaf
    set width [um [[master $trunk_buffer] getWidth]]
    set tap [place_clock_cell clk_tap_$part $tap_buffer [expr {$x + $width + 0.5}] $trunk_y]
    load $tap $leaf_net
    set tap_net [clock_net clknet_tap_$part]
    drive $tap $tap_net
    lappend taps $tap_net

    # Clock gates take an earlier tap off the branch, because the gate and the tree behind it
    # would otherwise put their registers a whole tree level behind the others.
    set gate_tap [place_clock_cell clk_gate_tap_$part $tap_buffer [expr {$x + 2 * $width + 1.0}] $trunk_y]
    load $gate_tap $branch_net
    set gate_tap_net [clock_net clknet_gate_tap_$part]
    drive $gate_tap $gate_tap_net
    lappend gate_taps $gate_tap_net
  }
}

# sinks to the tap of their quarter
set bounds {}
for {set part 1} {$part < $partition_count} {incr part} {
  lappend bounds [expr {([lindex $pin_x [expr {$part - 1}]] + [lindex $pin_x $part]) / 2.0}]
}
set gated_nets {}
set gate_registers [dict create]
set tap_pins [dict create]
set counts [lrepeat $partition_count 0]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set part 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr part
    }
  }
  # registers behind a clock gate count for the tap too, and the gated net gets a tree of its own
  set registers [list "[$inst getName]/[[$iterm getMTerm] getName]"]
  set gated [$inst findITerm GCLK]
  $iterm disconnect
  if {$gated ne "NULL"} {
    $iterm connect [lindex $gate_taps $part]
  } else {
    $iterm connect [lindex $taps $part]
    lset counts $part [expr {[lindex $counts $part] + 1}]
  }
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend gated_nets [$gated getNet]
    set registers {}
    foreach load [[$gated getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend registers "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    dict set gate_registers [$inst getName] $registers
  }
  dict lappend tap_pins $part {*}$registers
}
puts "clock trunk: sinks a tap [join $counts {, }], [llength $gated_nets] clock gates"
$root_net setSigType CLOCK

# wide, spaced wires on the trunk
create_ndr -name $trunk_ndr_name -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_ndr_name -net [$net getName]
}
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# register trees from the taps and from the fabric clock's port
set tree_nets {}
foreach net [concat $taps $gate_taps $gated_nets] {
  if {[llength [$net getITerms]] > 1} {
    lappend tree_nets [$net getName]
  }
}
lappend tree_nets [[[$block findBTerm $fabric_clock_port] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr $clock_ndr

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "no clock pin found to measure"
  }
  expr {$sum / $count}
}

# The partition's own insertion is the middle of its clock tree paths, when its view was written
# with a tree.
set view_insertion 0.0
foreach lib $::env(FLOW_LIBS) {
  if {[string match *${partition_master}_*.lib $lib]} {
    set text [read [set handle [open $lib]]]
    close $handle
    set pattern {%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)}
    if {[regexp [format $pattern min] $text -> early] && [regexp [format $pattern max] $text -> late]} {
      set view_insertion [expr {($early + $late) / 2.0}]
    }
  }
}
if {$view_insertion > 0} {
  set partition_insertion $view_insertion
  puts "clock trunk: partition insertion $partition_insertion ps from its timing view"
} else {
  puts "clock trunk: partition view has an ideal clock, partition insertion taken as $partition_insertion ps"
}

set pin_arrivals {}
foreach inst $partitions {
  lappend pin_arrivals [get_property [get_pins [$inst getName]/$partition_clock_pin] arrival_max_rise]
}
set pin_mean [expr {[::tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
set target [expr {$pin_mean + $partition_insertion}]
puts [format "clock trunk: partition pins at %s ps, spread %.1f ps, their registers at about %.1f ps" \
  [lmap a $pin_arrivals {format %.1f $a}] [expr {[::tcl::mathfunc::max {*}$pin_arrivals] - [::tcl::mathfunc::min {*}$pin_arrivals]}] $target]

proc max_arrival {pins} {
  set worst 0.0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
    }
  }
  return $worst
}

proc output_arrival {inst} {
  get_property [get_pins [$inst getName]/Y] arrival_max_rise
}

# a tree buffer left with no load goes, and so do the ones above it that fed only it
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {[lsearch -exact $::trunk_cells $inst] >= 0} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# The trees of the gate taps and those behind the gates are built apart, and a gate with a deep tree
# of its own puts its registers late, where padding cannot help. Such a gate takes its clock from
# the buffer up its tap's tree that is early enough by what its registers are late, or from the tap
# itself, and padding then brings its registers up to the target with the rest. The enable of a
# gate so moved is timed against the earlier clock.
set early_gates 0
dict for {gate registers} $gate_registers {
  set late [expr {[max_arrival $registers] - $target - $pad_tolerance}]
  if {$late <= 0} {
    continue
  }
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set old_net [$clock_pin getNet]
  set aim [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] - $late}]
  set net $old_net
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[lsearch -exact $trunk_cells $driver] >= 0 || [output_arrival $driver] <= $aim} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq $old_net} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $net
  drop_unloaded $old_net
  incr early_gates
}
estimate_parasitics -placement
puts "clock trunk: $early_gates clock gates take their clock from further up the tree"

# Whole trees come up first. A chain of buffers after each register tap, and one ahead of each
# clock gate, delays every register of that tree alike, so the clock paths between them stay in
# common and hold sees less of the derates. Each chain aims the tree's latest leaf at the target.
proc leaf_means {names} {
  set by_net [dict create]
  foreach name $names {
    set iterm [$::block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend by_net [[$iterm getNet] getName] $name
    }
  }
  set means {}
  foreach pins [dict values $by_net] {
    lappend means [mean_arrival $pins]
  }
  return $means
}

set gated_pins [dict create]
foreach names [dict values $gate_registers] {
  foreach name $names {
    dict set gated_pins $name 1
  }
}
set trees {}
for {set part 0} {$part < $partition_count} {incr part} {
  set free {}
  foreach name [dict get $tap_pins $part] {
    if {![dict exists $gated_pins $name]} {
      lappend free $name
    }
  }
  lappend trees [list tap [$block findNet clknet_tap_$part] $free]
}
dict for {gate names} $gate_registers {
  lappend trees [list gate [[$block findInst $gate] findITerm CLK] $names]
}
set shifted 0
for {set round 0} {$round < $pad_rounds} {incr round} {
  set padded 0
  foreach tree $trees {
    lassign $tree kind handle names
    if {![llength $names]} {
      continue
    }
    set latest [::tcl::mathfunc::max {*}[leaf_means $names]]
    set count [expr {int(floor(($target - $latest) / $pad_delay))}]
    for {set step 0} {$step < $count} {incr step} {
      if {$kind eq "tap"} {
        lassign [[$handle getFirstOutput] getAvgXY] found x y
        insert_buffer -buffer_cell $pad_buffer -net [$handle getName] -location [list [um $x] [um $y]] \
          -buffer_name clk_shift -net_name clknet_shift
      } else {
        lassign [$handle getAvgXY] found x y
        set pin [get_pins "[[$handle getInst] getName]/CLK"]
        insert_buffer -buffer_cell $pad_buffer -load_pins $pin -location [list [um $x] [um $y]] \
          -buffer_name clk_shift -net_name clknet_shift
      }
      incr padded
      incr shifted
    }
  }
  estimate_parasitics -placement
  puts "clock trunk: shift round $round added $padded buffers"
  if {!$padded} {
    break
  }
}
puts "clock trunk: [llength $trees] trees shifted whole with $shifted buffers"

# The tree builder has no target latency and balances gated registers coarsely, so the registers
# of every leaf net are padded here, up to the partitions' mean arrival. A chain of buffers goes in
# ahead of a leaf's registers alone. Clock gates on the same leaf keep their time, because the
# registers behind them are padded on their own leaves. The first round takes pad_delay as the
# delay of one buffer and aims short of the target, the later rounds make up what is left.
set leaves [dict create]
foreach part [dict keys $tap_pins] {
  foreach name [dict get $tap_pins $part] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves $driver $name
  }
}
set added 0
set heads [dict create]
for {set round 0} {$round < $pad_rounds} {incr round} {
  set padded 0
  dict for {driver names} $leaves {
    set mean [mean_arrival $names]
    set count [expr {int(floor(($target - $mean) / $pad_delay))}]
    if {$round == $pad_rounds - 1 && $target - $mean > $pad_tolerance} {
      set count [expr {max($count, 1)}]
    }
    lassign [$driver getAvgXY] found dx dy
    for {set step 0} {$step < $count} {incr step} {
      # the first pad of a leaf drives its registers, later ones only the pad after them
      if {[dict exists $heads $driver]} {
        set loads [get_pins [dict get $heads $driver]]
        set cell $delay_buffer
      } else {
        set loads [get_pins $names]
        set cell $pad_buffer
      }
      set pad [insert_buffer -buffer_cell $cell -load_pins $loads -location [list [um $dx] [um $dy]] \
        -buffer_name clk_pad -net_name clknet_pad]
      if {[catch {get_full_name $pad} pad_name]} {
        set pad_name [$pad getName]
      }
      dict set heads $driver $pad_name/A
      incr added
      incr padded
    }
  }
  estimate_parasitics -placement
  puts "clock trunk: pad round $round added $padded buffers"
  if {!$padded} {
    break
  }
}
puts "clock trunk: [dict size $leaves] leaf nets of the top's registers, $added pad buffers"
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set pin_arrivals {}
foreach inst $partitions {
  lappend pin_arrivals [get_property [get_pins [$inst getName]/$partition_clock_pin] arrival_max_rise]
}
for {set part 0} {$part < $partition_count} {incr part} {
  puts [format "clock trunk: quarter %d, partition pin %.1f ps, top registers %.1f ps" $part \
    [lindex $pin_arrivals $part] [mean_arrival [dict get $tap_pins $part]]]
}

# spread of the top's own registers, with and without a gate ahead of them
set gated_pins [concat {*}[dict values $gate_registers]]
foreach group {all gated} {
  set arrivals {}
  set pins [expr {$group eq "all" ? [concat {*}[dict values $tap_pins]] : $gated_pins}]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set early [::tcl::mathfunc::min {*}$arrivals]
  set late [::tcl::mathfunc::max {*}$arrivals]
  puts [format "clock trunk: %s top registers (%d) from %.1f to %.1f ps, spread %.1f ps, target %.1f ps" \
    $group [llength $arrivals] $early $late [expr {$late - $early}] $target]
}
report_design_area
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
checkpoint 5_cts
write_view 5_cts
