source [file join [file dirname [file dirname [file normalize [info script]]]] scripts load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

# a new cell inside a placement region joins it, or the legalizer moves it out of the box
proc join_region {inst} {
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

# a port that reaches no cell (an unread input) needs no buffer
proc buffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {![llength $iterms]} {
    return 1
  }
  if {[llength $iterms] != 1} {
    return 0
  }
  regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]
}

proc unbuffered_ports {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $::clock_ports} {
      continue
    }
    if {![buffered $bterm]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set missing [unbuffered_ports]
puts "port buffers: [llength $missing] signal ports without a buffer of their own"

# port buffers, then one for each port under case analysis, which buffer_ports leaves out
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach name $case_ports {
  set bterm [$block findBTerm $name]
  if {[buffered $bterm]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] \
    -location [list [um $x] [expr {[um $y] + 1.0}]] -buffer_name ${name}_port -net_name ${name}_tree
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    join_region $inst
    incr added
  }
}
puts "port buffers: $added inserted"
detailed_placement

set missing [unbuffered_ports]
if {[llength $missing]} {
  error "ports still without a buffer: $missing"
}

# The scan enable reaches every scan flop and clock gate. Repair skips nets held by case analysis,
# so the case is released while it builds the tree and the constraints are read again after.
proc enable_loads {port} {
  set loads {}
  set ::tree_buffers 0
  set ::tree_fanout 0
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set ::tree_fanout [expr {max($::tree_fanout, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr ::tree_buffers
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

proc worst_slew {pins} {
  set worst 0.0
  set where ""
  foreach name $pins {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set where $name
    }
  }
  list $worst $where
}

foreach port $case_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
foreach port $case_ports {
  lassign [worst_slew [enable_loads $port]] slew where
  puts [format "%s tree: before repair, worst slew %.1f ps at %s" $port $slew $where]
}
repair_design -slew_margin $enable_slew_margin
detailed_placement
estimate_parasitics -placement

# every load of the tree within the slew limit, or the stage fails
foreach port $case_ports {
  set loads [enable_loads $port]
  lassign [worst_slew $loads] slew where
  puts [format "%s tree: %d loads, %d buffers, largest fanout %d, worst slew %.1f ps at %s, limit %.1f ps" $port \
    [llength $loads] $tree_buffers $tree_fanout $slew $where $enable_max_slew]
  if {$slew > $enable_max_slew} {
    error [format "%s tree misses the slew limit: %.1f ps at %s" $port $slew $where]
  }
}
read_sdc $::env(FLOW_SDC)
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
checkpoint 4_3_buffers
write_view 4_3_buffers
