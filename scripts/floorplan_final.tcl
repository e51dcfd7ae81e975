# What the flow's floorplan checker leaves out on a final layout: every signal shape (wires, vias and
# patches) below M5 over the sensor, and the partition outline placed in the top against its own die.

foreach name {CHECK_PLATFORM CHECK_LEFS CHECK_DEF CHECK_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 1
  }
}
foreach path [concat $::env(CHECK_LEFS) $::env(CHECK_DEF)] {
  if {![file readable $path]} {
    puts "ERROR missing input $path"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set allow_unrouted [expr {[info exists ::env(CHECK_ALLOW_UNROUTED)] && $::env(CHECK_ALLOW_UNROUTED)}]

read_lef $::env(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc verdict {ok text} {
  global failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  incr failed [expr {!$ok}]
}

proc metal_number {layer} {
  if {[regexp {^M(\d+)$} [$layer getName] -> number]} {
    return $number
  }
  return 0
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# signal shapes of every net: (net, layer number, box); a via counts on its bottom and top metal
proc signal_shapes {} {
  global block
  set shapes {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            lappend shapes [list [$net getName] [metal_number $layer] $shape]
          }
        } else {
          lappend shapes [list [$net getName] [metal_number [$shape getTechLayer]] $shape]
        }
      }
    }
  }
  list $routed $shapes
}

if {$level eq "pic_top"} {
  set sensors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "td_sensor"} {
      lappend sensors $inst
    }
  }
  verdict [expr {[llength $sensors] == 1}] "one sensor in the DEF: [llength $sensors]"
  if {[llength $sensors] != 1} {
    exit 1
  }
  set box [[lindex $sensors 0] getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  lassign [signal_shapes] routed shapes
  if {$routed == 0} {
    if {!$allow_unrouted} {
      puts "ERROR the DEF holds no signal wiring, so it is not a routed layout"
      exit 1
    }
    puts "note: no signal wiring in the DEF, so the routing over the sensor is not judged"
  } else {
    set found {}
    foreach entry $shapes {
      lassign $entry net number shape
      if {$number >= 1 && $number <= 4 && [overlaps $shape $area]} {
        lappend found "$net M$number"
      }
    }
    set found [lsort -unique $found]
    verdict [expr {[llength $found] == 0}] \
      "signal wires, vias and patches below M5 over the sensor: [llength $found] [lrange $found 0 5] (of [llength $shapes] shapes on $routed nets)"
  }

  # the partitions placed in the top have the outline of the partition's own final DEF
  if {[info exists ::env(CHECK_PART_DEF)]} {
    if {![file readable $::env(CHECK_PART_DEF)]} {
      puts "ERROR missing input $::env(CHECK_PART_DEF)"
      exit 1
    }
    set file [open $::env(CHECK_PART_DEF)]
    set text [read $file]
    close $file
    if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> px0 py0 px1 py1]} {
      puts "ERROR no DIEAREA in $::env(CHECK_PART_DEF)"
      exit 1
    }
    for {set index 0} {$index < 4} {incr index} {
      set inst [$block findInst u_part$index]
      if {$inst eq "NULL"} {
        verdict 0 "partition u_part$index in the top"
        continue
      }
      set master [$inst getMaster]
      verdict [expr {[$master getWidth] == $px1 - $px0 && [$master getHeight] == $py1 - $py0}] \
        [format "u_part%d outline %.3f x %.3f um, the partition's die %.3f x %.3f um" $index \
          [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
          [expr {($px1 - $px0) / double($dbu)}] [expr {($py1 - $py0) / double($dbu)}]]
    }
  } else {
    puts "note: CHECK_PART_DEF is not set, so the partition outline is not compared"
  }
} else {
  puts "note: the flow's checker covers the partition's final DEF, and nothing is added here"
}

puts "final floorplan additions for $level: $failed failed"
if {$failed} {
  exit 1
}
