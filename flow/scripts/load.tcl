set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

set_thread_count $::env(FLOW_THREADS)

source $flow_dir/$level/config.tcl

# An output is written beside its old copy and replaces it only when its content differs, so that a
# stage run again on the same inputs keeps the dates of its outputs, and the GDS that a sign-off run
# has judged stays the one it judged.
proc staged {path} {
  return "[file rootname $path].new[file extension $path]"
}

proc settle {path} {
  set written [staged $path]
  if {[file exists $path] && ![catch {exec cmp -s $path $written}]} {
    file delete $written
    puts "unchanged: $path"
  } else {
    file rename -force $written $path
  }
}

proc checkpoint {name} {
  global build
  write_db [staged $build/$name.odb]
  settle $build/$name.odb
}

proc write_view {name} {
  global build
  write_def [staged $build/$name.def]
  settle $build/$name.def
  write_verilog [staged $build/$name.v]
  settle $build/$name.v
}

# The router's own extraction gave nets 8 to 38% more capacitance than sign-off's from the same
# rules file, so its repairs chased paths that sign-off passes. Every stage that times routed wires
# takes its parasitics from the extractor that sign-off uses, on a DEF of the database.
proc extract_routed {spef} {
  global flow_dir
  set def [file rootname $spef].rc.def
  write_def $def
  set status [catch {exec env FLOW_EXTRACT_DEF=$def FLOW_EXTRACT_SPEF=$spef {*}$::env(FLOW_EXTRACT) \
    $flow_dir/scripts/extract.tcl >& [file rootname $spef].rc.log} message]
  file delete $def
  if {$status} {
    error "extraction of $spef failed: $message"
  }
  exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $spef
}

# Routed parasitics, then the constraints again, in the order sign-off reads them: the constraints
# choose the register that the port budgets count from by its clock arrival when they are read, and
# chosen before the parasitics it was another register (2.1 ps more hold at the partition's fast
# corner than sign-off read on the same layout).
proc read_routed {spef} {
  read_spef $spef
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Detailed routing, called again while violations are left, up to route_calls calls in all (the
# level's setting). Before a further call the signal nets named in a violation, and those with a pin
# within 1 um of it, lose their wires and get new global routes: the router keeps a violation that it
# judges fixed in place, and its neighbours' wires are what fix it there.
proc detailed_route_clean {report} {
  global bottom_routing_layer top_routing_layer route_calls
  set block [ord::get_db_block]
  set reach [$block micronsToDbu 1.0]
  set covers {}
  for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer $bottom_routing_layer \
      -top_routing_layer $top_routing_layer -verbose 1
    foreach cover $covers {
      odb::dbObstruction_destroy $cover
    }
    set covers {}
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^violation type:} $text]
    puts "detailed route call $call: $count violations"
    if {$count == 0 || $call == $route_calls} {
      break
    }

    # the violating nets and their neighbours
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      dict set nets [string map {\\ {}} $name] 1
    }
    if {$count > 50} {
      set boxes {}
    } else {
      set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    }
    foreach {match x0 y0 x1 y1} $boxes {
      set box [odb::Rect]
      $box init [expr {[$block micronsToDbu $x0] - $reach}] [expr {[$block micronsToDbu $y0] - $reach}] \
        [expr {[$block micronsToDbu $x1] + $reach}] [expr {[$block micronsToDbu $y1] + $reach}]
      foreach inst [$block getInsts] {
        if {![[[$inst getBBox] getBox] overlaps $box]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [[$iterm getBBox] overlaps $box]} {
            dict set nets [$net getName] 1
          }
        }
      }
    }

    # A macro pin that a via reached from above, against the macro's own metal, is covered on the
    # layer above for the next call, so that the router reaches it on its own layer.
    foreach {match name layer} [regexp -all -inline {srcs: net:(\S+) inst:\S+\s+bbox = [^\n]* on Layer (\S+)} $text] {
      set net [$block findNet [string map {\\ {}} $name]]
      set above [[[ord::get_db_tech] findLayer $layer] getUpperLayer]
      if {$net eq "NULL" || $above eq "NULL"} {
        continue
      }
      set above [$above getUpperLayer]
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set pin [$iterm getBBox]
          lappend covers [odb::dbObstruction_create $block $above [expr {[$pin xMin] - 100}] \
            [expr {[$pin yMin] - 100}] [expr {[$pin xMax] + 100}] [expr {[$pin yMax] + 100}]]
        }
      }
    }

    set rerouted 0
    global_route -start_incremental
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    global_route -end_incremental
    puts "detailed route call $call: $rerouted nets routed again, [llength $covers] macro pins covered above"
  }
}

# libraries
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
# the layout tool's own timer settings, so that it reads delays as sign-off does
if {[info exists ::env(FLOW_TIMER_SETTINGS)] && $::env(FLOW_TIMER_SETTINGS) ne ""} {
  source $::env(FLOW_TIMER_SETTINGS)
}

if {![info exists ::env(FLOW_INPUT_DB)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
}

set ::skip_port_drivers [info exists ::env(FLOW_SKIP_PORT_DRIVERS)]
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
