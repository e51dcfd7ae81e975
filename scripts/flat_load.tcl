# Both levels linked flat: the top's netlist with four copies of the partition's, at one corner.

source [file join [file dirname [info script]] read_inputs.tcl]

# The reader only warns about a net, instance or pin that the netlist lacks, and then leaves that
# net without parasitics. Its messages are caught, so that any of them stops the check.
proc read_parasitics {spef args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args $spef} result]
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    puts $messages
  }
  if {$status} {
    puts "ERROR reading $spef: $result"
    exit 1
  }
  set faults [lsearch -all -inline -regexp [split $messages "\n"] {(?i)warning|error}]
  if {[llength $faults]} {
    puts "ERROR [string trim "$spef [join $args]"] does not match the netlist, see the [llength $faults] warnings above"
    exit 1
  }
}

# An output or port that drives nothing has no wire, so only drivers with loads count.
proc loaded_drivers {names} {
  set loaded {}
  foreach name $names {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      puts "ERROR unannotated driver $name is not in the netlist"
      exit 1
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded "$name ([llength $loads] loads)"
    }
  }
  return $loaded
}

require_env {CHECK_CORNER CHECK_LIBS CHECK_PART_NETLIST CHECK_TOP_NETLIST CHECK_PART_SPEF CHECK_TOP_SPEF CHECK_SDC CHECK_PARASITICS}
set corner $::env(CHECK_CORNER)
set partitions {u_part0 u_part1 u_part2 u_part3}
require_files [concat $::env(CHECK_LIBS) $::env(CHECK_PART_NETLIST) $::env(CHECK_TOP_NETLIST) \
  $::env(CHECK_PART_SPEF) $::env(CHECK_TOP_SPEF) $::env(CHECK_SDC)]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_PART_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
if {![link_design pic_top]} {
  puts "ERROR the top did not link"
  exit 1
}
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq "" || [get_property [get_cells $partition] ref_name] ne "pic_part"} {
    puts "ERROR $partition is not a pic_part instance"
    exit 1
  }
}

# a cell without a timing view would be linked as an empty box
set masters [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  dict incr masters [get_property $cell ref_name]
}
set boxes {}
dict for {master count} $masters {
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend boxes "$master ($count)"
  }
}
if {[llength $boxes]} {
  puts "ERROR cells without a timing view: [join $boxes {, }]"
  exit 1
}

# each copy takes the partition's own parasitics under its instance path
read_parasitics $::env(CHECK_TOP_SPEF)
foreach partition $partitions {
  read_parasitics $::env(CHECK_PART_SPEF) -path $partition
}

# A placed netlist has no clock tree, so its clocks stay ideal; after the tree they are propagated.
# The port budgets then count from the mean clock arrival, which the constraints measure only once
# clock_tree_built is set, as in the sign-off timing sessions.
set propagated [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts port_reference.tcl]

# The top's port budgets count from a register near the mean clock arrival over the top's own
# registers, as in the top's sign-off timing, where the partitions are timing views. Read flat, the
# constraints would take the mean over the partitions' registers too, and this timer would take the
# reference on the capture side. Where sign-off's constraints of this mode and corner are given
# (CHECK_REFERENCE_SDC), the register that they name is taken, since sign-off's own choice near the
# mean was another register, 1.4 ps of early arrival apart, at FF on release 1.2. Otherwise the
# register is found here among the top's standard-cell registers (no memories, macros or clock
# gates). Its early and late arrivals are handed to the constraints as numbers, which are then read
# again.
proc signoff_references {path} {
  require_files [list $path]
  set file [open $path]
  set references [dict create]
  foreach line [split [read $file] "\n"] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $file
  return $references
}

if {$propagated && [info exists ::env(CHECK_REFERENCE_SDC)] && $::env(CHECK_REFERENCE_SDC) ne ""} {
  set references [signoff_references $::env(CHECK_REFERENCE_SDC)]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $references $name]} {
      puts "note: sign-off's constraints count no budget of $name from a register, so its budgets count as the constraints find them"
      continue
    }
    set pins [dict keys [dict get $references $name]]
    if {[llength $pins] != 1} {
      puts "ERROR sign-off's constraints count the budgets of $name from [llength $pins] registers: [join $pins {, }]"
      exit 1
    }
    set reference [lindex $pins 0]
    if {[get_pins -quiet $reference] eq ""} {
      puts "ERROR the reference register $reference of sign-off's constraints is not in the netlist"
      exit 1
    }
    set times [rising_arrival $name [get_pins $reference]]
    if {![llength $times]} {
      puts "ERROR no rising arrival of $name at the reference register $reference"
      exit 1
    }
    set ::port_reference_arrival($name) $times
    puts [format "port budgets of %s: from %s, as in sign-off's constraints (early %.2f, late %.2f)" \
      $name $reference {*}$times]
  }
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} elseif {$propagated} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [dict create]
    set unread 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[lindex [split [get_full_name $cell] /] 0] in $partitions} {
        continue
      }
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_macro] || [get_property $master is_memory]} {
        continue
      }
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
        continue
      }
      set times [rising_arrival $name $pin]
      if {[llength $times]} {
        dict set arrivals $pin $times
      } else {
        incr unread
      }
    }
    if {$unread} {
      puts "note: $unread registers of $name without a rising arrival from its rising edge are left out of the mean"
    }
    if {![dict size $arrivals]} {
      puts "note: $name reaches none of the top's registers on a rising edge, so its budgets count as the constraints find them"
      continue
    }
    set sum 0.0
    dict for {pin times} $arrivals {
      set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    set ranked {}
    dict for {pin times} $arrivals {
      lappend ranked [list [expr {abs([tcl::mathop::+ {*}$times] / 2 - $mean)}] [get_full_name $pin] $times]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off reference times
    set ::port_reference_arrival($name) $times
    puts [format "port budgets of %s: mean arrival %.2f over %d top registers, from %s (early %.2f, late %.2f)" \
      $name $mean [dict size $arrivals] $reference {*}$times]
  }
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
}

# extracted parasitics must cover every driven net; estimated ones leave out the clock nets
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts [string trim $annotation]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "ERROR unparsed annotation report"
  exit 1
}
if {$propagated && $unannotated + $partial > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set names {}
  foreach line [split $listing "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $unannotated + $partial} {
    puts "ERROR the annotation report lists [llength $names] drivers, not [expr {$unannotated + $partial}]"
    exit 1
  }
  set loaded [loaded_drivers $names]
  puts "unannotated drivers without loads: [expr {[llength $names] - [llength $loaded]}]"
  if {[llength $loaded]} {
    puts "ERROR [llength $loaded] loaded nets without parasitics: [join [lrange $loaded 0 19] {, }]"
    exit 1
  }
}
puts "flat design: [llength [get_cells -hierarchical *]] instances, corner $corner, parasitics $::env(CHECK_PARASITICS),\
 clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts "netlists: $::env(CHECK_PART_NETLIST) (4 copies), $::env(CHECK_TOP_NETLIST)"
puts "parasitics: $::env(CHECK_PART_SPEF), $::env(CHECK_TOP_SPEF)"
set flat_loaded 1
