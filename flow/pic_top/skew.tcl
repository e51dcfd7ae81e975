source [file join [file dirname [file dirname [file normalize [info script]]]] scripts load.tcl]
source $flow_dir/$level/route.tcl
set block [ord::get_db_block]

# The count of writes in flight takes the response port's 420 ps input delay through its carry
# chain, and its top bit missed setup by 9.9 ps at sign-off, with its clock 70 ps ahead of the
# registers' mean. A buffer ahead of that bit's clock pin alone gives it the time. Its hold into the
# scan input had 13.5 ps at FF, and the fast corner's repair pads what the buffer takes of it.
set clock_delays [list {u_writer.u_master.in_flight\[7\]$_DFF_P_} BUFx2_ASAP7_75t_R]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
set touched [dict create]
foreach {register cell} $clock_delays {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "no register $register"
  }
  set clock_pin [$inst findITerm CLK]
  dict set touched [[$clock_pin getNet] getName] 1
  insert_buffer -buffer_cell $cell -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"] \
    -buffer_name clk_skew -net_name clknet_skew
  dict set touched [[$clock_pin getNet] getName] 1
}
detailed_placement
check_placement -verbose

# nets of the new buffers and of any cell that legalization moved are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "skew: [expr {[llength $clock_delays] / 2}] clock pins delayed, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route_clean $build/6_3_skew_drc.rpt
checkpoint 6_3_skew
