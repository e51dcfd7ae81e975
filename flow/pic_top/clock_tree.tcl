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
  if {![info exists ::row_boxes]} {
    set ::row_boxes {}
    foreach row [$::block getRows] {
      set box [$row getBBox]
      lappend ::row_boxes [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box dy]]]
    }
  }
  set best {}
  foreach row $::row_boxes {
    lassign $row lx row_ux spot_y height
    set ux [expr {$row_ux - $width}]
    set spot_x [expr {min(max($x, $lx), $ux)}]
    set spot_x [expr {$lx + floor(($spot_x - $lx) / $::site_width) * $::site_width}]
    set distance [expr {abs($spot_x - $x) + abs($spot_y + $height / 2 - $y)}]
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

# sinks to the tap of their quarter, clock gates aside
set bounds {}
for {set part 1} {$part < $partition_count} {incr part} {
  lappend bounds [expr {([lindex $pin_x [expr {$part - 1}]] + [lindex $pin_x $part]) / 2.0}]
}
proc quarter_of {x} {
  set part 0
  foreach bound $::bounds {
    if {$x > $bound} {
      incr part
    }
  }
  return $part
}
set gates {}
set tap_pins [dict create]
set counts [lrepeat $partition_count 0]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
    continue
  }
  set box [$inst getBBox]
  set part [quarter_of [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
  $iterm disconnect
  $iterm connect [lindex $taps $part]
  lset counts $part [expr {[lindex $counts $part] + 1}]
  dict lappend tap_pins $part "[$inst getName]/[[$iterm getMTerm] getName]"
}
puts "clock trunk: sinks a tap [join $counts {, }], [llength $gates] clock gates"
$root_net setSigType CLOCK

# A cell placed inside a placement region must belong to it, or the legalizer takes it out of the
# region and away from the spot it was given.
proc join_region {inst} {
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region removeInst $inst
  }
  lassign [$inst getLocation] x y
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        return
      }
    }
  }
}

proc pick_by {table value} {
  foreach {bound cell} $table {
    if {$value <= $bound} {
      return $cell
    }
  }
  return [lindex $table end]
}

# registers of a gate, halved along the longer side of their box until each part is small enough
proc sink_regions {points} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
  if {$count < 2 * $::gate_region_least ||
      ($count <= $::gate_region_sinks && max($dx, $dy) <= $::gate_region_span)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set half [expr {$count / 2}]
  concat [sink_regions [lrange $sorted 0 [expr {$half - 1}]]] [sink_regions [lrange $sorted $half end]]
}

# Clock gates by region. The first region keeps the gate itself, every further region gets a copy
# named after it, with the same enable and test enable. Each gate is sized for its registers and
# placed at their centroid.
set gate_registers [dict create]
set gate_spots {}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set points {}
  if {$gated ne "NULL"} {
    foreach load [$gated getITerms] {
      if {![$load isOutputSignal]} {
        lassign [$load getAvgXY] found x y
        lappend points [list $load [um $x] [um $y]]
      }
    }
  }
  if {![llength $points]} {
    puts "clock trunk: [$gate getName] drives no register and stays on the gate tap of quarter 0"
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex $gate_taps 0]
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set index 0
  foreach region [sink_regions $points] {
    if {$index == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$index"]
      [$cell findITerm ENA] connect $enable
      [$cell findITerm SE] connect $test_enable
      set gated [clock_net clknet_gate_$copies]
      [$cell findITerm GCLK] connect $gated
      foreach point $region {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $gated
      }
      incr copies
    }
    $cell swapMaster [master [pick_by $gate_sizes [llength $region]]]
    set cx [expr {[::tcl::mathop::+ {*}[lmap point $region {lindex $point 1}]] / [llength $region]}]
    set cy [expr {[::tcl::mathop::+ {*}[lmap point $region {lindex $point 2}]] / [llength $region]}]
    lassign [nearest_row_spot $cx $cy [um [[$cell getMaster] getWidth]]] gx gy
    $cell setLocation [expr {round($gx * $dbu)}] [expr {round($gy * $dbu)}]
    $cell setPlacementStatus PLACED
    join_region $cell
    lappend gate_spots [list $cell $cx $cy]
    set names [lmap point $region {format %s/%s [[[lindex $point 0] getInst] getName] [[[lindex $point 0] getMTerm] getName]}]
    dict set gate_registers [$cell getName] $names
    dict lappend tap_pins [quarter_of $cx] {*}$names
    incr index
  }
}
puts "clock trunk: [dict size $gate_registers] clock gates by region, $copies of them copies"

# Each gate gets its own chain from the gate tap of its quarter, straight up to the top row of the
# band under the trunk. Every chain cell takes the row spot nearest to its point on that line,
# because rows end short of the partitions and the macros, and a cell left off the rows was moved
# up to 45 um by the legalizer, out of the column regions.
set chain_count 0
foreach spot $gate_spots {
  lassign $spot cell cx cy
  set clock_pin [$cell findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $gate_taps [quarter_of $cx]]
  set top [lindex [nearest_row_spot $cx $trunk_y 0.0] 1]
  set step [expr {max(0.0, $top - $cy) / $gate_chain_stages}]
  set chain_cell [pick_by $gate_chain_cells $step]
  set chain_width [um [[master $chain_cell] getWidth]]
  set loads [get_pins "[$cell getName]/CLK"]
  for {set stage 1} {$stage <= $gate_chain_stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $chain_cell -load_pins $loads \
      -location [nearest_row_spot $cx [expr {$cy + $step * $stage}] $chain_width] \
      -buffer_name clk_chain -net_name clknet_chain]
    if {[catch {get_full_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    join_region [$block findInst $buffer_name]
    set loads [get_pins $buffer_name/A]
    incr chain_count
  }
}
puts "clock trunk: [llength $gate_spots] gate chains of $gate_chain_stages stages, $chain_count buffers"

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
set gated_nets [lmap gate [dict keys $gate_registers] {[[$block findInst $gate] findITerm GCLK] getNet}]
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

# Padding cannot help a group that comes late. Its gate takes its clock from the cell up its chain,
# or up the gate tap's tree, that is early enough by what its registers are late, and the chain
# cells below go. The enable of a gate so moved is timed against the earlier clock.
set early_gates 0
set latest_group 0.0
dict for {gate registers} $gate_registers {
  set late [expr {[max_arrival $registers] - $target - $pad_tolerance}]
  set latest_group [expr {max($latest_group, $late)}]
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
puts [format "clock trunk: %d clock gates take their clock from further up their chain, the latest group %.1f ps past the tolerance" \
  $early_gates $latest_group]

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
    # The chain stands at its registers' centroid, since the leaf's buffer may stand far from
    # them: placed beside it, one BUFx6f drove 80 um of wire to 24 clock pins and broke the
    # clock-pin slew limit at TT (sign-off of the build of commit 1f64de7).
    set sx 0
    set sy 0
    foreach name $names {
      lassign [[$block findITerm $name] getAvgXY] found px py
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
    }
    set dx [expr {$sx / [llength $names]}]
    set dy [expr {$sy / [llength $names]}]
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

# A tree out of budget fails the stage, and its layout is kept under another name to be looked at.
if {[catch {source $flow_dir/$level/clock_check.tcl} message]} {
  checkpoint 5_cts_out
  error $message
}
checkpoint 5_cts
write_view 5_cts
