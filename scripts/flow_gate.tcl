set corner $::env(GATE_CORNER)
set results_path $::env(GATE_RESULTS)
set platform $::env(GATE_PLATFORM)
set mode func

set_thread_count $::env(GATE_THREADS)

read_db $::env(GATE_DB)
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results [open $results_path w]

# one line an item: CHECK ITEM VALUE TEXT, where VALUE is the number of faults (0 passes) or, for
# slack, the worst slack in ps ("none" where no path is timed)
proc result {check item value text} {
  puts $::results [join [list $check $item $value $text] "\t"]
  flush $::results
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc first {names} {
  join [lrange $names 0 4] " "
}

# constraints, read as the routed stages read them
set ::clock_tree_built 1
puts "gate: reading $::env(GATE_SDC)"
read_sdc $::env(GATE_SDC)
puts "gate: constraints read"
set_propagated_clock [all_clocks]

if {$::env(GATE_STRUCTURE)} {
  # unconstrained endpoints
  set report_path [file rootname $results_path]_unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints > $report_path
  set file [open $report_path]
  set text [read $file]
  close $file
  set count 0
  if {[string trim $text] ne "" && ![regexp {(\d+) unconstrained endpoint} $text -> count]} {
    set count unparsed
  }

  # An input port that drives nothing is listed as an endpoint too. These are the unread inputs of
  # the interface, so they are counted apart and do not fail.
  set unread {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [[$bterm getNet] getITermCount] == 0} {
      lappend unread $name
    }
  }
  if {[string is integer $count]} {
    set count [expr {$count - [llength $unread]}]
  }
  result constrained endpoints/$mode $count \
    "unconstrained endpoints, besides [llength $unread] unread inputs (check_setup, $report_path)"

  # macros: placed, inside the core, on the manufacturing grid, apart from each other
  set core [$block getCoreArea]
  set grid [expr {max(1, round([[[ord::get_db] getTech] getManufacturingGrid]))}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set unplaced {}
  set outside {}
  set off_grid {}
  foreach inst $macros {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend off_grid [$inst getName]
    }
  }
  set overlaps {}
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
      }
    }
  }
  result macros placed [llength $unplaced] "of $count macros unplaced [first $unplaced]"
  result macros inside [llength $outside] "of $count macros not inside the core [first $outside]"
  result macros on_grid [llength $off_grid] "of $count macros off the [um $grid] um grid [first $off_grid]"
  result macros overlap [llength $overlaps] "macro overlaps [first $overlaps]"

  # supply pins: every power and ground pin of every instance on a supply net of its kind
  set loose {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose [$iterm getName]
      }
    }
  }
  result grid pins [llength $loose] "of $pins supply pins on no supply net of their kind [first $loose]"

  # each supply net in one piece from its ports
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set report_path [file rootname $results_path]_grid_$name.rpt
    file delete $report_path
    set failed [catch {check_power_grid -net $name -error_file $report_path} message]
    set faults [expr {[file exists $report_path] ? 1 : 0}]
    if {$failed || $faults} {
      result grid net/$name 1 "check_power_grid: [string range [string map {\n " "} $message] 0 200] $report_path"
    } else {
      result grid net/$name 0 "in one piece"
    }
  }

  # signal nets with pins to join and no wire
  set unrouted {}
  set signals 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr signals
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  result routing unrouted [llength $unrouted] "of $signals signal nets have no wire [first $unrouted]"

  # opens along the wires, where the router has a check for them
  if {[info exists ::env(GATE_WIRING_HOOK)] && $::env(GATE_WIRING_HOOK) ne ""} {
    source $::env(GATE_WIRING_HOOK)
    result routing opens [wiring_faults] "wiring faults (opens, dead ends) by metal"
  }
}

# slack at this corner, on extracted parasitics
set label [string toupper $corner]
set parasitics extracted
if {[file exists $::env(GATE_SPEF)]} {
  read_spef $::env(GATE_SPEF)
} elseif {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  # extraction refuses a layout with faults; slack is then timed on placement estimates so that it
  # is still seen, and the refusal fails on its own
  result parasitics extracted/$label 1 "extraction refused: [string map {\n " "} $message]"
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  # timing is taken from the written file, as in the flow's own stages: straight after extraction
  # the session gave other slacks than the same parasitics read back
  result parasitics extracted/$label 0 "extracted from the routed wires"
  write_spef $::env(GATE_SPEF)
  read_spef $::env(GATE_SPEF)
}
# The port budgets count from the register nearest the mean clock arrival. Read before the wires
# had parasitics, the constraints measured the clock tree's cells alone, so they are read again on
# the parasitics, as sign-off reads them (on the top of runs/signoff-top-2 the fast corner's hold
# then reads +2.06 ps, not +5.05 ps), with the reference register's arrivals taken as sign-off takes
# them.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts port_reference.tcl]
dict for {name problem} [measure_port_reference] {
  result slack reference/$name none $problem
}
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

foreach {kind delay} {setup max hold min} {
  set slack [sta::worst_slack_cmd $delay]
  if {abs($slack) > 1e-3} {
    result slack $kind/$mode/$label none "no $kind path is timed"
  } else {
    result slack $kind/$mode/$label [format %.2f [expr {$slack * 1e12}]] "worst $kind slack, parasitics $parasitics"
  }
}

puts $results "end"
close $results
