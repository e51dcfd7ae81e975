foreach name {IR_GRID_DB IR_GRID_INPUTS IR_GRID_OUT} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name is not set"
    exit 1
  }
}
set inputs $::env(IR_GRID_INPUTS)
set out $::env(IR_GRID_OUT)
foreach path [list $::env(IR_GRID_DB) $inputs/power.tsv $inputs/supply.txt] {
  if {![file readable $path]} {
    puts "ERROR missing input $path"
    exit 1
  }
}

read_db $::env(IR_GRID_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# M8 and M9 resistance
# Neither the technology LEF nor the platform's setRC.tcl gives M8 and M9 a resistance, and the
# solver would guess one from their sizes. Their sheet resistance is taken from the platform's
# extraction rules instead: 0.00844656 and 0.00889465 kohm per um at the 0.040 um minimum width.
# The same rules give M7 the 0.400 ohm per square that the database holds.
foreach {layer ohms} {M8 0.33786 M9 0.35579} {
  [$tech findLayer $layer] setResistance $ohms
}

# instance powers
# The table must name every instance of the layout, because the layout can be replaced after the
# sign-off run that the powers come from. Instances at zero power are only looked up.
set stream [open $inputs/power.tsv]
gets $stream
set rows 0
set powered 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] instance watts
  incr rows
  if {$watts > 0} {
    set_pdnsim_inst_power -inst $instance -power $watts
    incr powered
  } elseif {[$block findInst $instance] eq "NULL"} {
    puts "ERROR no instance $instance in the layout"
    exit 1
  }
}
close $stream
set instances [llength [$block getInsts]]
if {$rows != $instances} {
  puts "ERROR the power table lists $rows instances, the layout holds $instances"
  exit 1
}
puts "instance powers set: $powered of $instances"

set stream [open $inputs/supply.txt]
set rails [split [string trim [read $stream]] \n]
close $stream

foreach rail $rails {
  lassign $rail net volts layer_name
  set net_object [$block findNet $net]
  set layer [$tech findLayer $layer_name]
  if {$net_object eq "NULL" || $layer eq "NULL"} {
    puts "ERROR no net $net or no layer $layer_name in the layout"
    exit 1
  }

  # straps of the net on the feed layer, and its top layer
  set straps {}
  set top_level 0
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      if {[$box getTechLayer] eq $layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[$layer getRoutingLevel] != $top_level} {
    puts "ERROR $net is fed on $layer_name, but its grid reaches routing level $top_level"
    exit 1
  }

  # The solver moves a source that misses the grid to its nearest node without a message, so every
  # feed point must lie on a strap of its own net.
  set stream [open $inputs/$net.vsrc]
  set missed {}
  set points 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach strap $straps {
      lassign $strap lx ly ux uy
      if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend missed "([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    incr points
  }
  close $stream
  if {[llength $missed] > 0} {
    puts "ERROR [llength $missed] of $points $net feed points off the $layer_name straps of $net: [join [lrange $missed 0 9]]"
    exit 1
  }
  puts "$net feed points on $layer_name straps: $points"

  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $inputs/$net.vsrc -voltage_file $out/$net.voltage.csv
}
