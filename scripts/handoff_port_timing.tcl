# Setup and hold slack at every port of a level with the ports at zero delay from their clock,
# either on its routed netlist (CHECK_SIDE layout) or on its timing model alone (CHECK_SIDE model).

source [file join [file dirname [info script]] read_inputs.tcl]
require_env {CHECK_SIDE CHECK_TOP CHECK_CLOCKS CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_NETLIST CHECK_OUTPUT}
set side $::env(CHECK_SIDE)
set top $::env(CHECK_TOP)
require_files [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_SDC) $::env(CHECK_NETLIST)]

read_views $::env(CHECK_LEFS) $::env(CHECK_LIBS)

# the model side links one instance of the model under the routed netlist's own ports
proc port_declarations {netlist} {
  set file [open $netlist]
  set declarations {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] && ![regexp {^\s*(input|output|inout)\s} $line]} {
      break
    }
  }
  close $file
  return $declarations
}

if {$side eq "model"} {
  set declarations [port_declarations $::env(CHECK_NETLIST)]
  if {[llength $declarations] == 0} {
    puts "ERROR no ports found in $::env(CHECK_NETLIST)"
    exit 1
  }
  set names [lmap entry $declarations {lindex $entry 2}]
  set wrapper [file rootname $::env(CHECK_OUTPUT)]_wrapper.v
  set file [open $wrapper w]
  puts $file "module ${top}_model ([join $names {, }]);"
  foreach entry $declarations {
    lassign $entry direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  $top u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${top}_model
} elseif {$side eq "layout"} {
  if {![info exists ::env(CHECK_SPEF)] || ![file readable $::env(CHECK_SPEF)]} {
    puts "ERROR missing parasitics"
    exit 1
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $top
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
} else {
  puts "ERROR unknown side $side"
  exit 1
}

# Clocks, derates and exceptions come from the top's constraints without port delays and drivers.
# The model holds its delays without the constraints' derates, so its side takes the clocks and the
# 5% derate that the top also puts on the partition's model. Its clocks are propagated too, because
# the timer takes the model's own clock tree path out of every arc while they are ideal.
if {$side eq "layout"} {
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} else {
  foreach {clock period uncertainty} $::env(CHECK_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
  }
  set_clock_uncertainty -hold 10 [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_load 5.0 [all_outputs]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_propagated_clock [all_clocks]
}

# port clocks, as the interface specification gives them
set clock_of [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[regexp {^(core_clk|hclk|scan_en)$} $name]} {
    continue
  }
  set fabric [expr {[get_clocks -quiet hclk] ne "" && [regexp {^(ahb_|hresetn$|scan_(in|out)\[8\]$)} $name]}]
  dict set clock_of $name [expr {$fabric ? "hclk" : "core_clk"}]
}
dict for {name clock} $clock_of {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

if {$side eq "layout"} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "ERROR unparsed annotation report"
    exit 1
  }
  # a driver without parasitics passes only where its net has no load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set loaded 0
  foreach line [split $listing "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    # the timer finds no net of a port object, so a port's net is taken by the port's name
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        puts "ERROR no net named after the unannotated port $name"
        exit 1
      }
    } else {
      puts "ERROR unannotated driver $name is neither a pin nor a port"
      exit 1
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
      puts "loaded net without parasitics: $name"
    }
  }
  puts "unannotated drivers: $unannotated, $loaded of them loaded"
  if {$loaded} {
    puts "ERROR $loaded loaded nets without parasitics in $::env(CHECK_SPEF)"
    exit 1
  }
}

set output [open $::env(CHECK_OUTPUT) w]
puts $output "port\tsetup_ps\thold_ps"
set count 0
dict for {name clock} $clock_of {
  set port [get_ports $name]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  # a port that reaches no register reads a slack of 0 on the layout side
  set timed [expr {[get_property $port direction] eq "input" ? \
    [llength [find_timing_paths -from $port -path_delay min_max]] : [llength [find_timing_paths -to $port -path_delay min_max]]}]
  if {$timed == 0} {
    set setup untimed
    set hold untimed
  }
  foreach value {setup hold} {
    if {![string is double -strict [set $value]] || abs([set $value]) > 1e20} {
      set $value untimed
    } else {
      set $value [format %.2f [set $value]]
    }
  }
  puts $output "$name\t$setup\t$hold"
  incr count
}
close $output
puts "$side: $count ports written to $::env(CHECK_OUTPUT)"
