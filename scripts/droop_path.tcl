# Setup and hold of each stage of the droop stall over both levels, from the sensor's droop_alert to
# the clock-gate enables of every lane.

source [file join [file dirname [info script]] flat_load.tcl]
require_env {CHECK_MODE CHECK_CHECKS}
set mode $::env(CHECK_MODE)
set failed 0
set period [get_property [get_clocks core_clk] period]

# A stage's registers are found by name, so a renamed or merged register stops the check instead of
# dropping out of the table.
proc one_object {stage kind pattern} {
  global failed
  set objects [get_$kind -quiet $pattern]
  if {[llength $objects] != 1} {
    puts "ERROR $stage: [llength $objects] $kind match $pattern, not 1"
    incr failed
    return ""
  }
  return $objects
}

# stages in the order of their capture edges: name, then startpoint and endpoint patterns
set sensor_register {u_sensor_if.droop$_*}
set stages [list \
  [list 1 "sensor register" [list u_sensor "$sensor_register/D"]]]

set pairs {}
for {set part 0} {$part < 4} {incr part} {
  lappend pairs $sensor_register "u_stall.g_part\[$part\].u_stage.stall\$_*/D"
}
lappend stages [list 2 "distribution registers" $pairs]

set pairs {}
for {set part 0} {$part < 4} {incr part} {
  lappend pairs "u_stall.g_part\[$part\].u_stage.stall\$_*" "u_part$part/stall_q\$_*/D"
}
lappend stages [list 3 "partition stall registers" $pairs]

set pairs {}
for {set part 0} {$part < 4} {incr part} {
  for {set lane 0} {$lane < 2} {incr lane} {
    lappend pairs "u_part$part/stall_q\$_*" "u_part$part/g_lane\[$lane\].u_lane.u_clock_gate.u_icg/ENA"
  }
}
lappend stages [list 4 "lane clock-gate enables" $pairs]

# Launch and capture edge of the worst path, read from its report: one period for setup and the same
# edge for hold. An exception on a stage would move the capture edge or remove the path.
proc path_edges {delay from to} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -from $from -to $to -format full_clock -digits 3
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
  if {[llength $edges] != 8} {
    return ""
  }
  lassign $edges - launch launch_clock launch_edge - capture capture_clock capture_edge
  if {$launch_clock ne "core_clk" || $capture_clock ne "core_clk" || $launch_edge ne "rise" || $capture_edge ne "rise"} {
    return ""
  }
  list $launch $capture
}

foreach stage $stages {
  lassign $stage number name pairs
  set label "stage $number ($name)"
  foreach check $::env(CHECK_CHECKS) {
    switch -- $check {
      setup { set delay max; set cycles 1 }
      hold { set delay min; set cycles 0 }
      default {
        puts "ERROR unknown check $check"
        exit 1
      }
    }
    set found 0
    set worst ""
    foreach {from_pattern to_pattern} $pairs {
      set from [one_object $label cells $from_pattern]
      set to [one_object $label pins $to_pattern]
      if {$from eq "" || $to eq ""} {
        continue
      }
      set from_name [get_full_name $from]
      set to_name [get_full_name $to]
      set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1]
      if {[llength $paths] == 0} {
        puts "ERROR $label: no constrained $check path from $from_name to $to_name"
        incr failed
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set edges [path_edges $delay $from $to]
      if {$edges eq ""} {
        puts "ERROR $label: unparsed clock edges of the $check path from $from_name to $to_name"
        incr failed
        continue
      }
      lassign $edges launch capture
      if {abs($capture - $launch - $cycles * $period) > 0.01} {
        puts [format "ERROR %s: %s path from %s to %s captured %.1f ps after launch, not %.1f ps" \
          $label $check $from_name $to_name [expr {$capture - $launch}] [expr {$cycles * $period}]]
        incr failed
        continue
      }
      incr found
      puts [format "  %s %s: %.1f ps, %s to %s" $label $check $slack $from_name $to_name]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $from_name $to_name $from $to]
      }
    }
    set expected [expr {[llength $pairs] / 2}]
    if {$found != $expected} {
      puts "FAIL $mode $corner $label $check: $found of $expected paths found"
      continue
    }
    lassign $worst slack from_name to_name from to
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    incr failed [expr {$slack < 0}]
    puts [format "%s %s %s %s: worst slack %.1f ps of %d %s, %s to %s %s" $mode $corner $label $check \
      $slack $found [expr {$found == 1 ? "path" : "paths"}] $from_name $to_name $verdict]
    report_checks -path_delay $delay -from $from -to $to -format full_clock -fields {fanout cap slew} -digits 1
  }
}

puts "droop path $mode $corner: $failed failed"
if {$failed} {
  exit 1
}
