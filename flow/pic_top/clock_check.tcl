source $flow_dir/$level/cts.tcl

set check_block [ord::get_db_block]
set check_corner [expr {[string match *_FF_* $::env(FLOW_LIBS)] ? "FF" : "SS"}]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc check_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "clock check: no pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock check: no arrival at $name ($arrival)"
  }
  return $arrival
}

# clock tree path of the partition view, interpolated at the slew on its clock pin
set view_text {}
foreach lib $::env(FLOW_LIBS) {
  if {[string match *${partition_master}_*.lib $lib]} {
    set handle [open $lib]
    set view_text [read $handle]
    close $handle
  }
}
if {$view_text eq ""} {
  error "clock check: no timing view of $partition_master among the libraries"
}
proc view_path {kind slew} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([-0-9.,\s]+)"} $kind]
  if {![regexp $pattern $::view_text -> template values]} {
    error "clock check: the $::partition_master view has no $kind clock tree path"
  }
  if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\s*\("([-0-9.,\s]+)"} $template] $::view_text -> index]} {
    error "clock check: no index for the table template $template in the $::partition_master view"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "clock check: the $kind clock tree path of the $::partition_master view does not match its index"
  }
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last} {incr point} {
    if {$slew < [lindex $index [expr {$point + 1}]]} {
      break
    }
  }
  lassign [lrange $index $point [expr {$point + 1}]] x0 x1
  lassign [lrange $values $point [expr {$point + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Sinks are grouped by the nearest trunk tap, memory buffer or clock gate above them. Buffers and
# inverters are walked through, every other input on a clock net is a sink.
proc walk_clock {net label} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getName] eq $::partition_master} {
      dict lappend ::check_groups partitions $name
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        walk_clock $gated $name
      }
    } elseif {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        walk_clock $output [expr {[regexp {^(clk_tap_|clkbuf_macro_)} $name] ? $name : $label}]
      }
    } else {
      dict lappend ::check_groups $label "$name/[[$iterm getMTerm] getName]"
    }
  }
}
set check_groups [dict create]
walk_clock [[$check_block findBTerm $clock_port] getNet] $clock_port
if {![dict exists $check_groups partitions] || [llength [dict get $check_groups partitions]] != $partition_count} {
  error "clock check: the tree reaches [expr {[dict exists $check_groups partitions] ? [llength [dict get $check_groups partitions]] : 0}] partitions, expected $partition_count"
}

# partition registers from the view
set rows {}
set partition_low 1e9
set partition_high -1e9
foreach name [dict get $check_groups partitions] {
  set pin_name $name/$partition_clock_pin
  set pin_arrival [check_arrival $pin_name]
  set slew [get_property [get_pins $pin_name] slew_max_rise]
  set low [expr {$pin_arrival + [view_path min $slew]}]
  set high [expr {$pin_arrival + [view_path max $slew]}]
  lappend rows [list "$name (view)" 1 $low $high]
  set partition_low [expr {min($partition_low, $low)}]
  set partition_high [expr {max($partition_high, $high)}]
}

# top groups
dict for {label names} $check_groups {
  if {$label eq "partitions"} {
    continue
  }
  set arrivals [lmap name $names {check_arrival $name}]
  lappend rows [list $label [llength $names] [::tcl::mathfunc::min {*}$arrivals] [::tcl::mathfunc::max {*}$arrivals]]
}

# A group is out when its latest sink passes the insertion limit, or when any of its sinks lies
# further than the skew limit from the partition registers on the other side.
set floor [expr {$partition_high - $clock_skew_limit}]
set ceiling [expr {$partition_low + $clock_skew_limit}]
set report_name [file join $::build clock_groups_[string tolower $check_corner].rpt]
set report [open $report_name w]
set header [format "%-60s %6s %8s %8s %7s %8s  %s" group sinks min max skew outside status]
puts $report "clock groups of $clock_port at $check_corner, rise arrival at the sink pins in ps"
puts $report [format "partition registers %.1f to %.1f ps, window %.1f to %.1f ps, insertion limit %.1f ps" \
  $partition_low $partition_high $floor $ceiling $clock_insertion_limit]
puts $report $header
set failed 0
set wide 0
set all_low 1e9
set all_high -1e9
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row label count low high
  set status ok
  if {$high > $clock_insertion_limit || $high > $ceiling || $low < $floor} {
    set status OUT
    incr failed
  }
  set outside [expr {max(0.0, $high - $partition_high, $partition_low - $low)}]
  if {$outside > $clock_group_offset_limit} {
    incr wide
  }
  set all_low [expr {min($all_low, $low)}]
  set all_high [expr {max($all_high, $high)}]
  puts $report [format "%-60s %6d %8.1f %8.1f %7.1f %8.1f  %s" $label $count $low $high [expr {$high - $low}] $outside $status]
}
close $report
set handle [open $report_name]
puts [read $handle]
close $handle

set span [expr {$all_high - $all_low}]
puts [format "clock check %s: %d groups, sinks from %.1f to %.1f ps, skew %.1f ps (limit %.1f), latest %.1f ps (limit %.1f), %d groups out, %d groups more than %.1f ps outside the partition registers" \
  $check_corner [llength $rows] $all_low $all_high $span $clock_skew_limit $all_high $clock_insertion_limit $failed $wide $clock_group_offset_limit]
if {$failed || $span > $clock_skew_limit} {
  error [format "clock check %s failed: %d groups out of budget, skew over both levels %.1f ps" $check_corner $failed $span]
}
