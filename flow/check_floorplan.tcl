set level $::env(FLOW_LEVEL)
set flow_dir [file dirname [file normalize [info script]]]

read_lef $::env(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "unexpected layer $name"
  }
  return $number
}

# targets of the specification
set targets [dict create \
  pic_part {utilization 0.62 utilization_tolerance 0.025 aspect 1.5 aspect_tolerance 0.005 top_layer 6 chains 8} \
  pic_top {aspect 0.5 aspect_tolerance 0.01 top_layer 7 chains 9 channel 12.0 keepout 4.0 sensor_top_layer 4 sensor_above 8.0}]
set target [dict get $targets $level]

# settings of the flow
namespace eval settings {
  source [file join $::flow_dir $::level config.tcl]
}
proc setting {args} {
  foreach name $args {
    if {[info exists settings::$name]} {
      return [set settings::$name]
    }
  }
  error "the flow's settings for $::level have none of: $args"
}
set setting_top [layer_number [lindex [split [setting signal_layers] -] 1]]
verdict [expr {$setting_top <= [dict get $target top_layer]}] \
  "routing layers in the flow: [setting signal_layers], at most M[dict get $target top_layer]"
if {$level eq "pic_part"} {
  verdict [expr {[setting scan_chains] == [dict get $target chains]}] \
    "scan chains in the flow: [setting scan_chains], target [dict get $target chains]"
  verdict [expr {[setting target_utilization] == [dict get $target utilization]}] \
    "utilization in the flow: [setting target_utilization]"
  verdict [expr {[setting aspect_ratio] == [dict get $target aspect]}] \
    "aspect ratio in the flow: [setting aspect_ratio]"
  verdict [expr {[setting power_pin_layer] eq "M6"}] "block supply pins in the flow: [setting power_pin_layer]"
} else {
  set channel [setting channel_width channel_plan]
  verdict [expr {$channel <= [dict get $target channel]}] "channel width in the flow: $channel um"
  set keepout [setting sensor_keepout]
  verdict [expr {$keepout >= [dict get $target keepout]}] "sensor keep-out in the flow: $keepout um"
}

# the core is the die less the flow's margin; a DEF gives only the rows, which macros cut back
set die [$block getDieArea]
set margin [expr {round([setting core_margin] * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_height / $die_width}]
verdict [expr {abs($ratio - [dict get $target aspect]) <= [dict get $target aspect_tolerance] * [dict get $target aspect]}] \
  [format "die %.3f x %.3f um, height over width %.4f" $die_width $die_height $ratio]

# every instance placed and inside the core; macros on the manufacturing grid
set grid [expr {round(0.001 * $dbu)}]
set outside {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[[$inst getMaster] isBlock] && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend outside "[$inst getName] (off grid)"
  }
}
verdict [expr {$unplaced == 0}] "unplaced instances: $unplaced"
verdict [expr {[llength $outside] == 0}] "instances outside the core: [llength $outside] [lrange $outside 0 4]"

# utilization: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
if {$level eq "pic_part"} {
  verdict [expr {abs($utilization - [dict get $target utilization]) <= [dict get $target utilization_tolerance]}] \
    [format "utilization %.1f%%, target %.0f%% within %.1f points" [expr {100 * $utilization}] \
      [expr {100 * [dict get $target utilization]}] [expr {100 * [dict get $target utilization_tolerance]}]]
} else {
  puts [format "INFO utilization %.1f%%" [expr {100 * $utilization}]]
}

# pins: edge and layer of each signal port
proc pin_place {bterm} {
  set edges {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      set die [$::block getDieArea]
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![info exists center_x]} {
    return [list none {} 0 0]
  }
  list [lsort -unique $edges] [lsort -unique $layers] [um $center_x] [um $center_y]
}

set misplaced {}
set bad_layers {}
set signal_ports 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  lassign [pin_place $bterm] edges layers x y
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers {*}$layers
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  foreach layer $layers {
    if {[layer_number $layer] > [dict get $target top_layer]} {
      lappend bad_layers "$name $layer"
    }
  }
  if {$level eq "pic_part"} {
    if {$edges ne "south" || [lsort $layers] ni {M3 M5}} {
      lappend misplaced "$name ($edges $layers)"
    }
    if {[regexp {^(entry_\w+|word_\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bus_bits $base [list $bit $x]
    }
  } else {
    set side [switch -glob -- $name {
      prim_* {expr {"west"}}
      axi_* {expr {"east"}}
      ahb_* - hclk - hresetn - scan_* - core_clk - core_rst_n {expr {"south"}}
      default {expr {"any"}}
    }]
    if {$side ne "any" && $edges ne $side} {
      lappend misplaced "$name ($edges, not $side)"
    }
    if {$name in {core_clk core_rst_n} && $x > 0.05 * $die_width} {
      lappend misplaced [format "%s at x %.1f um, not at the southwest corner" $name $x]
    }
    if {[string match scan_* $name] && $x > $die_width / 2.0} {
      lappend misplaced [format "%s at x %.1f um, not in the west half" $name $x]
    }
    if {[string match ahb_* $name]} {
      lappend ahb_x $x
    }
    if {$name in {hclk hresetn}} {
      lappend clock_x $x
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] "signal pins on their edges: [expr {$signal_ports - [llength $misplaced]}] of $signal_ports [lrange $misplaced 0 5]"
verdict [expr {[llength $bad_layers] == 0}] "signal pins at most M[dict get $target top_layer]: [lrange $bad_layers 0 5]"

if {$level eq "pic_part"} {
  verdict [expr {"M6" in $supply_layers}] "supply pins on M6: [lsort -unique $supply_layers]"

  # lane order: lane 0's bits in the west half, lane 1's in the east half
  set lane_errors {}
  dict for {base bits} $bus_bits {
    set width [llength $bits]
    set lanes [llength [dict get $bus_bits entry_valid]]
    foreach item $bits {
      lassign $item bit x
      set lane [expr {$bit / ($width / $lanes)}]
      set west [expr {$x < $die_width / 2.0}]
      if {($lane < $lanes / 2) != $west} {
        lappend lane_errors "$base\[$bit\]"
      }
    }
  }
  verdict [expr {[llength $lane_errors] == 0}] "lane pins in their halves: [llength $lane_errors] misplaced [lrange $lane_errors 0 5]"
} else {
  if {[info exists ahb_x] && [info exists clock_x]} {
    set low [::tcl::mathfunc::min {*}$ahb_x]
    set high [::tcl::mathfunc::max {*}$ahb_x]
    set near 1
    foreach x $clock_x {
      if {$x < $low - 10.0 || $x > $high + 10.0} {
        set near 0
      }
    }
    verdict $near [format "hclk and hresetn beside the AHB-Lite pins (%.1f to %.1f um)" $low $high]
  } else {
    verdict 0 "hclk, hresetn or AHB-Lite pins missing"
  }
}

# macros: pins face their logic
proc pin_side {inst} {
  # the memories have their pins on the west edge in R0
  switch -- [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return other }
  }
}

if {$level eq "pic_part"} {
  set regfiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting macro_master]} {
      lappend regfiles $inst
    }
  }
  verdict [expr {[llength $regfiles] == 20}] "bin-state macros: [llength $regfiles]"
  set facing {}
  foreach inst $regfiles {
    set box [$inst getBBox]
    set center [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set west [expr {$center < $die_width / 2.0}]
    if {![regexp [setting lane_pattern] [$inst getName] -> lane]} {
      lappend facing "[$inst getName] (no lane)"
      continue
    }
    set expected [expr {$west ? "east" : "west"}]
    if {[pin_side $inst] ne $expected || ($lane == 0) != $west} {
      lappend facing "[$inst getName] [$inst getOrient]"
    }
  }
  verdict [expr {[llength $facing] == 0}] "bin-state macros on their lane's side, pins towards the logic: [lrange $facing 0 3]"
} else {
  # partitions in a row along the north edge, west to east, with narrow channels
  set parts {}
  for {set index 0} {$index < 4} {incr index} {
    set inst [$block findInst u_part$index]
    if {$inst eq "NULL"} {
      verdict 0 "partition u_part$index missing"
      continue
    }
    lappend parts $inst
  }
  set channels {}
  set row_ok 1
  for {set index 0} {$index < [llength $parts]} {incr index} {
    set box [[lindex $parts $index] getBBox]
    if {[um [expr {[$die yMax] - [$box yMax]}]] > 10.0 || [[lindex $parts $index] getOrient] ne "R0"} {
      set row_ok 0
    }
    if {$index > 0} {
      set previous [[lindex $parts [expr {$index - 1}]] getBBox]
      lappend channels [um [expr {[$box xMin] - [$previous xMax]}]]
      if {[$box yMin] != [$previous yMin]} {
        set row_ok 0
      }
    }
  }
  verdict $row_ok "partitions in one row along the north edge, west to east"
  set wide 0
  foreach channel $channels {
    if {$channel <= 0 || $channel > [dict get $target channel]} {
      set wide 1
    }
  }
  verdict [expr {!$wide && [llength $channels] == 3}] "channels between partitions: $channels um, at most [dict get $target channel]"

  # sensor: centerline, near the south edge, keep-out and routing blockage
  set sensor {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting sensor_master]} {
      lappend sensor $inst
    }
  }
  verdict [expr {[llength $sensor] == 1}] "one sensor: [llength $sensor]"
  set sensor [lindex $sensor 0]
  set box [$sensor getBBox]
  set center [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  verdict [expr {abs($center - $die_width / 2.0) <= 0.5}] [format "sensor center at x %.3f um, centerline %.3f um" $center [expr {$die_width / 2.0}]]
  set above [um [expr {[$box yMin] - [$die yMin]}]]
  verdict [expr {abs($above - [dict get $target sensor_above]) <= 1.0}] [format "sensor %.2f um above the south edge, about %.0f um" $above [dict get $target sensor_above]]
  set keepout [expr {round([dict get $target keepout] * $dbu)}]
  set kx0 [expr {[$box xMin] - $keepout}]
  set ky0 [expr {[$box yMin] - $keepout}]
  set kx1 [expr {[$box xMax] + $keepout}]
  set ky1 [expr {[$box yMax] + $keepout}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $sensor || ![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < $kx1 && [$other xMax] > $kx0 && [$other yMin] < $ky1 && [$other yMax] > $ky0} {
      lappend intruders [$inst getName]
    }
  }
  verdict [expr {[llength $intruders] == 0}] "cells within the sensor keep-out: [llength $intruders] [lrange $intruders 0 4]"
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $kx0 && [$area yMin] <= $ky0 && [$area xMax] >= $kx1 && [$area yMax] >= $ky1} {
      set covered 1
    }
  }
  verdict $covered "placement blockage over the sensor keep-out"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
      lappend blocked [[$area getTechLayer] getName]
    }
  }
  set missing {}
  for {set number 1} {$number <= [dict get $target sensor_top_layer]} {incr number} {
    if {"M$number" ni $blocked} {
      lappend missing M$number
    }
  }
  verdict [expr {[llength $missing] == 0}] "routing blockage over the sensor on M1 to M[dict get $target sensor_top_layer]: missing $missing"

  # memories: the pin edge of each faces open core, with no other macro or the core edge close in front
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list [setting regfile_master] [setting queue_ram_master queue_master]]} {
      lappend memories $inst
    }
  }
  set front [expr {round(5.0 * $dbu)}]
  set blind {}
  foreach inst $memories {
    set box [$inst getBBox]
    switch -- [pin_side $inst] {
      west { set area [list [expr {[$box xMin] - $front}] [$box yMin] [$box xMin] [$box yMax]] }
      east { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $front}] [$box yMax]] }
      default { lappend blind "[$inst getName] [$inst getOrient]"; continue }
    }
    lassign $area x0 y0 x1 y1
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
      lappend blind "[$inst getName] faces the core edge"
      continue
    }
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock]} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
        lappend blind "[$inst getName] faces [$other getName]"
      }
    }
  }
  verdict [expr {[llength $memories] == 10 && [llength $blind] == 0}] \
    "memories with 5 um of open core in front of their pins: [llength $memories] macros [lrange $blind 0 3]"
}

# signal wires in the DEF: none above the level's top layer, none below M5 over the sensor
proc via_layers {name} {
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_tech] findVia $name]
  }
  if {$via eq "NULL"} {
    return {}
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set sensor_box {}
if {$level eq "pic_top"} {
  set box [$sensor getBBox]
  set sensor_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set routed_nets 0
set high_wires {}
set sensor_wires {}
set via_cache [dict create]
set file [open $::env(FLOW_DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^\s*- (\S+)} $line -> net_name]} {
    set counted 0
  }
  if {![regexp {(?:\+ ROUTED|NEW) (\S+) (.*)$} $line -> layer rest]} {
    continue
  }
  if {!$counted} {
    incr routed_nets
    set counted 1
  }
  set layers [list $layer]
  set xs {}
  set ys {}
  set x ""
  set y ""
  # A patch (RECT) gives offsets from the point before it, not a point of its own.
  regsub {^\s*TAPER\s+} $rest "" rest
  if {[regexp {^\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $rest -> px py dx0 dy0 dx1 dy1]} {
    set xs [list [expr {$px + $dx0}] [expr {$px + $dx1}]]
    set ys [list [expr {$py + $dy0}] [expr {$py + $dy1}]]
  } else {
    foreach {all px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      lappend xs $x
      lappend ys $y
    }
  }
  foreach word [regexp -all -inline {[A-Za-z]\S*} [regsub -all {\([^)]*\)} $rest ""]] {
    if {$word in {RECT VIRTUAL MASK TAPER}} {
      continue
    }
    if {![dict exists $via_cache $word]} {
      dict set via_cache $word [via_layers $word]
    }
    lappend layers {*}[dict get $via_cache $word]
  }
  foreach name $layers {
    if {[regexp {^M(\d+)$} $name -> number] && $number > [dict get $target top_layer]} {
      lappend high_wires "$net_name $name"
    }
  }
  if {[llength $sensor_box] && [llength $xs] && [regexp {^M(\d+)$} $layer -> number] && $number <= [dict get $target sensor_top_layer]} {
    lassign $sensor_box sx0 sy0 sx1 sy1
    set x0 [::tcl::mathfunc::min {*}$xs]
    set x1 [::tcl::mathfunc::max {*}$xs]
    set y0 [::tcl::mathfunc::min {*}$ys]
    set y1 [::tcl::mathfunc::max {*}$ys]
    if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
      lappend sensor_wires "$net_name $layer"
    }
  }
}
close $file
if {$routed_nets == 0} {
  puts "INFO the DEF holds no signal wires, so wire layers are not checked"
} else {
  verdict [expr {[llength $high_wires] == 0}] "signal wires at most M[dict get $target top_layer] on $routed_nets routed nets: [llength $high_wires] above [lrange $high_wires 0 3]"
  if {$level eq "pic_top"} {
    verdict [expr {[llength $sensor_wires] == 0}] "signal wires below M5 over the sensor: [llength $sensor_wires] [lrange $sensor_wires 0 3]"
  }
}

# scan chains
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_port {object} {
  string match *dbBTerm* $object
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[is_port $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] [clock_of $inst]
  }
}

proc first_stage {inst} {
  global scan_flops
  set clock [dict get $scan_flops [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [is_port $driver]} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[$master getType] eq "CORE" && [$cell findITerm CLK] ne "NULL" && [clock_of $cell] ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# the scan sinks reached from a net, through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend sinks $bterm
        }
      }
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        set cell [$iterm getInst]
        if {$pin eq "SI" || ([[$cell getMaster] isBlock] && [string match scan_in* $pin])} {
          lappend sinks $iterm
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$cell getMaster] getName]]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

set on_chain [dict create]
set chain_count [dict get $target chains]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 "scan chain $chain: no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set flops 0
  set flops_ahead 0
  set blocks {}
  set last ""
  set problem ""
  for {set step 0} {$step < 100000} {incr step} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set problem "[llength $sinks] scan sinks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set sink [lindex $sinks 0]
    if {[is_port $sink]} {
      if {[$sink getName] ne "scan_out\[$chain\]"} {
        set problem "ends on [$sink getName]"
      }
      break
    }
    set cell [$sink getInst]
    if {[[$cell getMaster] isBlock]} {
      set pin [[$sink getMTerm] getName]
      if {$pin ne "scan_in\[$chain\]"} {
        set problem "enters [$cell getName] at $pin"
        break
      }
      if {$last ne "" && [first_stage $last]} {
        set problem "segment ends on the synchronizer stage [$last getName]"
        break
      }
      if {[llength $blocks] == 0} {
        set flops_ahead $flops
      }
      lappend blocks [$cell getName]
      set net [[$cell findITerm "scan_out\[$chain\]"] getNet]
      set last ""
      continue
    }
    if {[dict exists $on_chain [$cell getName]]} {
      set problem "loops at [$cell getName]"
      break
    }
    dict set on_chain [$cell getName] $chain
    incr flops
    set last $cell
    set net [[$cell findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[$cell getName] drives nothing"
      break
    }
  }
  if {$problem eq "" && $last ne "" && [first_stage $last]} {
    set problem "ends on the synchronizer stage [$last getName]"
  }
  if {$problem eq "" && $level eq "pic_top"} {
    set expected [expr {$chain < 8 ? {u_part0 u_part1 u_part2 u_part3} : {}}]
    if {$blocks ne $expected} {
      set problem "passes the partitions {$blocks}, not {$expected}"
    } elseif {$flops_ahead > 0} {
      set problem "$flops_ahead top flops ahead of u_part0, which rewire its scan inputs"
    }
  }
  if {$problem eq "" && $flops == 0} {
    set problem "holds no flops"
  }
  verdict [expr {$problem eq ""}] "scan chain $chain: $flops flops [expr {[llength $blocks] ? "and $blocks" : ""}] $problem"
}
set loose [expr {[dict size $scan_flops] - [dict size $on_chain]}]
verdict [expr {$loose == 0}] "scan flops on no chain: $loose of [dict size $scan_flops]"
if {$level eq "pic_top"} {
  set mixed 0
  dict for {name chain} $on_chain {
    set clock [dict get $scan_flops $name]
    if {($chain == 8) != ($clock eq "hclk")} {
      incr mixed
    }
  }
  verdict [expr {$mixed == 0}] "chain 8 holds the hclk flops and chains 0 to 7 the core_clk flops: $mixed misplaced"
}

puts "floorplan check of $level: $failures failed"
if {$failures} {
  exit 1
}
