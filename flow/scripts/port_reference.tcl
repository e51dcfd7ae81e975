# early and late arrival of a clock's rising edge at a pin, empty when the report holds none
proc rising_arrival {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set start [string first $head $text]
  if {$start < 0 || [scan [string range $text [expr {$start + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# The port budgets count from the register nearest the mean clock arrival. Sign-off takes that
# register's late arrival for setup and its early one for hold, where this timer takes a reference
# pin's arrival on the capture side, early for setup with reconvergence credit. Once the wires have
# parasitics, the register's early and late arrivals are handed to the constraints as numbers
# (port_reference_arrival), which the top's constraints count the budgets from. Returns a dict of
# clock and problem for each clock whose reference could not be read.
proc measure_port_reference {} {
  set problems [dict create]
  if {[info commands at_mean_arrival] eq ""} {
    return $problems
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      dict set problems $name "the constraints found no reference register for $name"
      continue
    }
    set pin [lindex $words $at+1]
    set times [rising_arrival $name $pin]
    if {![llength $times]} {
      dict set problems $name "no rising arrival of $name at [get_full_name $pin]"
      continue
    }
    set ::port_reference_arrival($name) $times
    puts "port budgets of $name count from [get_full_name $pin], early [lindex $times 0], late [lindex $times 1]"
  }
  return $problems
}
