source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]

# The clock pin is timed at the earliest load of its net, which leaves out the driving cell that
# the partition's constraints put on the port.
set loads [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]
if {[llength $loads] == 0} {
  error "no loads on core_clk"
}
set pin_late 1e30
set pin_early 1e30
foreach load $loads {
  set pin_late [expr {min($pin_late, [get_property $load arrival_max_rise])}]
  set pin_early [expr {min($pin_early, [get_property $load arrival_min_rise])}]
}
set pin_mid [expr {($pin_early + $pin_late) / 2}]

# registers, and the bin-state macros, which count for insertion and skew but not for the mean
set register_sum 0.0
set registers 0
set sinks 0
set latest -1e30
set earliest 1e30
foreach pin [all_registers -edge_triggered -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![finite $late] || ![finite $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  incr sinks
  set latest [expr {max($latest, $late)}]
  set earliest [expr {min($earliest, $late)}]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} {
    continue
  }
  incr registers
  set register_sum [expr {$register_sum + ($early + $late) / 2 - $pin_mid}]
}
if {$registers == 0} {
  error "no core_clk registers"
}

set output [open $::env(HANDOFF_OUTPUT) w]
puts $output "sinks $sinks"
puts $output "registers $registers"
puts $output [format "mean_ps %.2f" [expr {$register_sum / $registers}]]
puts $output [format "insertion_ps %.2f" [expr {$latest - $pin_late}]]
puts $output [format "skew_ps %.2f" [expr {$latest - $earliest}]]
close $output
puts [format "partition clock: %d sinks, %d registers, mean %.1f ps after the clock pin, mean_clock_arrival %.1f ps after the port" \
  $sinks $registers [expr {$register_sum / $registers}] [mean_clock_arrival core_clk]]
