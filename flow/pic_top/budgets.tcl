source [file join [file dirname [file dirname [file normalize [info script]]]] scripts load.tcl]

# Budgets of the partition's ports, from the placed top with ideal clocks. An input's budget is the
# latest arrival at the partition's pin. An output's is what the top's side of the path takes from the
# pin to the capturing register, setup and uncertainty included: the period less the arrival at the
# pin and the path's slack. Both are the worst over the four copies.
estimate_parasitics -placement
set period [expr {[get_property [get_clocks core_clk] period]}]

set groups {
  inputs {rst_n stall entry_valid entry_kind entry_bin entry_index word_ready}
  outputs {word_valid word_data word_bin word_last hold_req}
}
set output [open $::env(FLOW_REPORT) w]
puts $output [format "%-12s %-9s %10s %10s %s" port direction worst_ps pins worst_pin]

foreach {direction names} $groups {
  foreach name $names {
    set worst -1e9
    set worst_pin ""
    set count 0
    foreach pin [get_pins -quiet [list u_part*/$name u_part*/${name}\[*\]]] {
      set path [find_timing_paths -through $pin -path_delay max]
      if {$path eq ""} {
        continue
      }
      incr count
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] full_name] eq [get_full_name $pin]} {
          set arrival [get_property $point arrival]
          break
        }
      }
      if {$direction eq "inputs"} {
        set figure $arrival
      } else {
        set figure [expr {$period - $arrival - [get_property $path slack]}]
      }
      if {$figure > $worst} {
        set worst $figure
        set worst_pin [get_full_name $pin]
      }
    }
    if {$count == 0} {
      error "no timed path through u_part*/$name"
    }
    puts $output [format "%-12s %-9s %10.1f %10d %s" $name $direction $worst $count $worst_pin]
  }
}
close $output
