# routed top at one corner, the partitions by their timing view
source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]

proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# the partition's own clock, from its layout
set part_clock [dict create]
set file [open $::env(HANDOFF_PART_CLOCK)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    dict set part_clock {*}$line
  }
}
close $file
foreach key {mean_ps insertion_ps skew_ps} {
  if {![dict exists $part_clock $key] || ![finite [dict get $part_clock $key]]} {
    error "$key missing from $::env(HANDOFF_PART_CLOCK)"
  }
}

# the partition's present budgets
set file [open $::env(HANDOFF_PART_SDC)]
set text [read $file]
close $file
if {![regexp {\nset budgets \{\n(.*?)\n\}} $text -> constraint_list] || [llength $constraint_list] % 3} {
  error "no budget list in $::env(HANDOFF_PART_SDC)"
}
set constraint [dict create]
foreach {name direction value} $constraint_list {
  dict set constraint [string map {{[*]} {}} $name] $value
}

set period [get_property [get_clocks core_clk] period]
set margin 40.0
set step 10.0
set scan_budget 250.0
set partitions {u_part0 u_part1 u_part2 u_part3}
set groups {
  rst_n input stall input entry_valid input entry_kind input entry_bin input entry_index input
  word_ready input scan_in input
  word_valid output word_data output word_bin output word_last output hold_req output scan_out output
}

# Each copy's registers sit the partition's mean after its clock pin, and its figures count from
# there. An input's figure is its latest arrival at the pin, an output's is what the top takes
# after the pin, setup and uncertainty included: the period less the required time at the pin.
set figures [dict create]
set means [dict create]
foreach partition $partitions {
  set clock_pin [get_pins $partition/core_clk]
  set mean [expr {[midway $clock_pin] + [dict get $part_clock mean_ps]}]
  dict set means $partition $mean
  foreach {name direction} $groups {
    set worst -1e30
    set worst_pin ""
    set timed 0
    foreach pin [get_pins -quiet [list $partition/$name $partition/${name}\[*\]]] {
      set figure -1e30
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {$direction eq "input"} {
          if {[finite $arrival]} {
            set figure [expr {max($figure, $arrival - $mean)}]
          }
        } else {
          set slack [get_property $pin slack_max_$edge]
          if {[finite $arrival] && [finite $slack]} {
            set figure [expr {max($figure, $period + $mean - ($arrival + $slack))}]
          }
        }
      }
      if {$figure == -1e30} {
        continue
      }
      incr timed
      if {$figure > $worst} {
        set worst $figure
        set worst_pin [get_full_name $pin]
      }
    }
    dict set figures $name $partition [list $worst $timed $worst_pin]
  }
}

# report
set report [open $::env(HANDOFF_REPORT) w]
proc say {text} {
  global report
  puts $report $text
  puts $text
}
set layout $::env(FLOW_INPUT_DB)
set corner $::env(HANDOFF_CORNER)
say "partition budgets at $corner from $layout"
say [format "partition clock from its own layout: mean %.1f ps, insertion %.1f ps, skew %.1f ps after the clock pin" \
  [dict get $part_clock mean_ps] [dict get $part_clock insertion_ps] [dict get $part_clock skew_ps]]
say ""
say [format "%-12s %-9s %9s %9s %9s %9s %9s %7s %7s  %s" port direction u_part0 u_part1 u_part2 u_part3 worst budget present note]
set budgets {}
set exceeded 0
foreach {name direction} $groups {
  set row {}
  set worst -1e30
  set untimed 0
  foreach partition $partitions {
    lassign [dict get $figures $name $partition] figure timed
    if {$timed == 0} {
      lappend row -
      incr untimed
      continue
    }
    lappend row [format %.1f $figure]
    set worst [expr {max($worst, $figure)}]
  }
  set present [dict get $constraint $name]
  set note ""
  if {[string match scan_* $name]} {
    set budget $scan_budget
    set note "kept at the first cut"
  } elseif {$untimed} {
    error "no timed path through $name of [expr {4 - $untimed == 0 ? "any copy" : "some copies"}]"
  } else {
    set budget [expr {$step * ceil(($worst + $margin) / $step)}]
  }
  if {$worst != -1e30 && $worst > $present} {
    set note [string trim "$note; routed figure over the partition's constraint" "; "]
    incr exceeded
  } elseif {$budget > $present} {
    set note [string trim "$note; budget over the partition's constraint" "; "]
  }
  lappend budgets $name $direction $budget
  say [format "%-12s %-9s %9s %9s %9s %9s %9s %7.0f %7.0f  %s" $name $direction {*}$row \
    [expr {$worst == -1e30 ? "-" : [format %.1f $worst]}] $budget $present $note]
}

# clock shares of each copy
set trunk_share 300.0
set block_share 300.0
set skew_share 50.0
set pin_skew_share 30.0
set insertion_limit 650.0
say ""
say [format "%-8s %12s %12s %10s %12s" copy clock_pin_ps registers_ps skew_ps insertion_ps]
set pins {}
foreach partition $partitions {
  set late [get_property [get_pins $partition/core_clk] arrival_max_rise]
  lappend pins $late
  set total [expr {$late + [dict get $part_clock insertion_ps]}]
  set over {}
  if {$late > $trunk_share} { lappend over "clock pin over $trunk_share" }
  if {[dict get $part_clock insertion_ps] > $block_share} { lappend over "registers over $block_share" }
  if {[dict get $part_clock skew_ps] > $skew_share} { lappend over "skew over $skew_share" }
  if {$total > $insertion_limit} { lappend over "insertion over $insertion_limit" }
  say [format "%-8s %12.1f %12.1f %10.1f %12.1f  %s" $partition $late [dict get $part_clock insertion_ps] \
    [dict get $part_clock skew_ps] $total [join $over ", "]]
}
set pin_skew [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
say [format "skew between the partition clock pins %.1f ps, share %.0f ps" $pin_skew $pin_skew_share]
say "port groups whose routed figure is over the partition's constraint: $exceeded"
say "note: scan_in and scan_out join copy to copy, so each of their figures holds the other copy's own share too"
close $report

# budgets as the partition's constraints
set output [open $::env(HANDOFF_OUTPUT) w]
puts $output "# Generated by flow/handoff/budgets.tcl from $layout; edit the script, not this file."
puts $output "# Port budgets of pic_part in ps, from the routed top at $corner, worst of u_part0 to u_part3 with"
puts $output "# $margin ps kept, in $step ps steps. They count from the mean clock arrival at the partition's registers,"
puts $output "# so a session with propagated clocks gives them a -reference_pin at that mean. In shift mode every port"
puts $output "# takes 0.4 of the period instead."
puts $output "create_clock -name core_clk -period [format %.1f $period] \[get_ports core_clk\]"
foreach {name direction budget} $budgets {
  set ports [expr {[llength [get_pins -quiet u_part0/${name}\[*\]]] ? "${name}\[*\]" : $name}]
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  puts $output [format "%s -clock core_clk -max %.0f \[get_ports {%s}\]" $command $budget $ports]
  puts $output [format "%s -clock core_clk -min 0 \[get_ports {%s}\]" $command $ports]
}
close $output
