set block [ord::get_db_block]

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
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

# clock root of a flop: the port reached through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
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

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# a flop whose D cone, within a few gates, starts at a flop of another clock; macros and blocks
# on the way count as the flop's own clock
proc first_sync_stage {inst roots} {
  set root [dict get $roots [$inst getName]]
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[$master getType] eq "CORE" && [$cell findITerm CLK] ne "NULL" && [clock_root $cell] ne $root} {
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
    set frontier $next
  }
  return 0
}

# split flops into strips by x and walk each strip north on its west half and south on its east half,
# so that every chain starts and ends near the south edge
proc order_chains {flops count} {
  set placed {}
  foreach inst $flops {
    lappend placed [list {*}[inst_center $inst] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $placed $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach item [concat $west $east] {
      lappend order [lindex $item 2]
    }
    lappend chains $order
  }
  return $chains
}

# keep a synchronizer's first stage off the end of a segment
proc protect_end {order roots} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_sync_stage [lindex $order $index] $roots]} {
      break
    }
  }
  if {$index < 0} {
    error "segment holds only synchronizer first stages"
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  return $order
}

proc free_input {iterm} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

# drop whatever drives a scan output in the netlist (the RTL ties it low)
proc free_output_net {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
    set cell [$driver getInst]
    $driver disconnect
    set used 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $cell
    }
  }
}

proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# chain from a driving net through the flops to a sink, an iterm or a bterm; returns the last net
proc stitch {name source_net order sink} {
  set net $source_net
  foreach inst $order {
    set input [$inst findITerm SI]
    free_input $input
    $input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [new_net ${name}_[$inst getId]]
      $output connect $net
    }
  }
  if {[string match *dbBTerm* $sink]} {
    set old_net [$sink getNet]
    free_output_net $old_net
    $sink disconnect
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  } else {
    free_input $sink
  }
  $sink connect $net
  puts "scan chain $name: [llength $order] flops"
  return $net
}

set roots [dict create]
set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set root [clock_root $inst]
    dict set roots [$inst getName] $root
    dict lappend flops_by_root $root $inst
  }
}
dict for {root flops} $flops_by_root {
  puts "scan flops on clock '$root': [llength $flops]"
}

source $flow_dir/$level/scan.tcl
