foreach name {IR_GRID_PLATFORM IR_GRID_LEFS IR_GRID_DEF IR_GRID_INPUTS IR_GRID_OUT} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name is not set"
    exit 1
  }
}
set platform $::env(IR_GRID_PLATFORM)
set inputs $::env(IR_GRID_INPUTS)
set out $::env(IR_GRID_OUT)
set technology $platform/lef/asap7_tech_1x_201209.lef
foreach path [concat [list $technology $platform/setRC.tcl] $::env(IR_GRID_LEFS) [list $::env(IR_GRID_DEF) $inputs/power.tsv $inputs/supply.txt]] {
  if {![file readable $path]} {
    puts "ERROR missing input $path"
    exit 1
  }
}

read_lef $technology
foreach lef $::env(IR_GRID_LEFS) {
  read_lef $lef
}
read_def $::env(IR_GRID_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# layer and via resistance
# No Liberty is read, because the solver would then add its own estimate of each cell's power to
# the powers set below. The platform's values are therefore read from its setRC.tcl as text, in
# kohm per um of minimum-width wire and kohm per cut.
set stream [open $platform/setRC.tcl]
set rc_text [read $stream]
close $stream
set rc_entries 0
foreach {line kind name kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || ![string is double -strict $kohms]} {
    puts "ERROR unparsed resistance in $platform/setRC.tcl: $line"
    exit 1
  }
  if {$kind eq "layer"} {
    $layer setResistance [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
  } else {
    $layer setResistance [expr {$kohms * 1000.0}]
  }
  incr rc_entries
}
if {$rc_entries == 0} {
  puts "ERROR no set_layer_rc resistance in $platform/setRC.tcl"
  exit 1
}

# Neither the technology LEF nor setRC.tcl gives M8 and M9 a resistance. They take the 0.401 ohm
# per square that sign-off uses, which is M7's, rather than the 0.338 and 0.356 of the extraction
# rules, so that the two solves differ only in power.
foreach layer_name {M8 M9} {
  [$tech findLayer $layer_name] setResistance 0.401
}

# instance powers
# The table must name every instance of the layout, because the layout can be replaced after the
# sign-off run that the powers come from. The DEF keeps the escapes of bus indices in instance
# names, and the power table drops them.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set stream [open $inputs/power.tsv]
gets $stream
set rows 0
set powered 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] instance watts
  incr rows
  if {![dict exists $by_name $instance]} {
    puts "ERROR no instance $instance in the layout"
    exit 1
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [[dict get $by_name $instance] getName] -power $watts
    incr powered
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

  # Every feed square must lie on a strap of its own net, because the solver would take a square
  # beside the grid as a source at the nearest node without a message.
  set stream [open $inputs/$net.vsrc]
  set missed {}
  set squares {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] x y size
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
    lappend squares [list $x $y [expr {round($size * $dbu / 2.0)}]]
  }
  close $stream
  if {[llength $missed] > 0} {
    puts "ERROR [llength $missed] of [llength $squares] $net feed points off the $layer_name straps of $net: [join [lrange $missed 0 9]]"
    exit 1
  }
  puts "$net feed points on $layer_name straps: [llength $squares]"

  # The solver feeds a net at all its pins, which cover the whole M9 straps. Their shapes become
  # plain wiring, and the feed squares become the net's only pin.
  set wire [odb::dbSWire_create $net_object ROUTED]
  foreach port [$net_object getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net_object getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net_object ${net}_feed]
  }
  set pin [odb::dbBPin_create $port]
  foreach square $squares {
    lassign $square x y half
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
}
