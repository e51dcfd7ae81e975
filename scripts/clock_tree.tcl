# Insertion delay and skew of core_clk at every register and macro clock pin of both levels.

source [file join [file dirname [info script]] flat_load.tcl]
set insertion_limit 650.0
set skew_limit 120.0
set partition_skew_limit 50.0
set clock_pin_skew_limit 30.0
set failed 0

proc verdict {ok text} {
  global failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  incr failed [expr {!$ok}]
}

# arrivals are always propagated here; on a placed level they show the clock nets before the tree
if {!$propagated} {
  set_propagated_clock [all_clocks]
  puts "note: the netlist has no clock tree yet, so these arrivals are not the tree's"
}

# clock pins of the registers and of the memories and sensor
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_clocks {fakeregfile_128x64 {rclk wclk} fakeram7_64x256 {clk} td_sensor {clk}}
dict for {master names} $macro_clocks {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach name $names {
      set pin [get_pins [get_full_name $cell]/$name]
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# rising arrivals from the core_clk port, late values for both ends of the skew
set arrivals [dict create]
set named {}
set foreign 0
dict for {name pin} $sinks {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  if {"core_clk" ni $names} {
    incr foreign
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    puts "ERROR no arrival at $name ($arrival)"
    exit 1
  }
  set level top
  regexp {^(u_part\d)/} $name -> level
  dict lappend arrivals $level $arrival
  dict lappend arrivals all $arrival
  lappend named [list $arrival $name]
}
puts "core_clk sinks: [llength [dict get $arrivals all]] ($foreign clock pins of other clocks left out)"
if {[llength [dict get $arrivals all]] == 0} {
  puts "ERROR no core_clk sinks"
  exit 1
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

puts [format "%-8s %7s %9s %9s %9s" level sinks min_ps max_ps skew_ps]
foreach level [concat top $partitions all] {
  if {![dict exists $arrivals $level]} {
    puts "ERROR no core_clk sinks in $level"
    exit 1
  }
  lassign [spread [dict get $arrivals $level]] low high
  puts [format "%-8s %7d %9.1f %9.1f %9.1f" $level [llength [dict get $arrivals $level]] $low $high [expr {$high - $low}]]
  if {[string match u_part* $level]} {
    verdict [expr {$high - $low <= $partition_skew_limit}] \
      [format "skew inside %s %.1f ps, limit %.0f" $level [expr {$high - $low}] $partition_skew_limit]
  }
}

# A hierarchical pin has no arrival of its own, so each partition's clock pin is timed at the
# earliest load of its clock net inside the partition.
set pin_arrivals {}
foreach partition $partitions {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $partition/core_clk]] {
    if {[string match $partition/* [get_full_name $pin]] && [get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend loads [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $loads] == 0} {
    puts "ERROR no clock loads behind $partition/core_clk"
    exit 1
  }
  lappend pin_arrivals [format %.1f [tcl::mathfunc::min {*}$loads]]
}
lassign [spread $pin_arrivals] low high
verdict [expr {$high - $low <= $clock_pin_skew_limit}] \
  [format "skew between the partition clock pins %.1f ps (%s), limit %.0f" [expr {$high - $low}] $pin_arrivals $clock_pin_skew_limit]

# ends of the spread
set named [lsort -real -index 0 $named]
foreach {label entries} [list earliest [lrange $named 0 4] latest [lrange $named end-4 end]] {
  foreach entry $entries {
    puts [format "%-8s %9.1f ps  %s" $label {*}$entry]
  }
}

lassign [spread [dict get $arrivals all]] low high
verdict [expr {$high <= $insertion_limit}] [format "insertion delay, both levels: %.1f ps, limit %.0f" $high $insertion_limit]
verdict [expr {$high - $low <= $skew_limit}] [format "skew, both levels: %.1f ps, limit %.0f" [expr {$high - $low}] $skew_limit]
puts "note: the skew between the top's and the partitions' registers (40 ps budget) is not judged here"

puts "clock tree $corner: $failed failed"
if {$failed} {
  exit 1
}
