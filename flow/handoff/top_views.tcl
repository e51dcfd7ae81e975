source [file join [file dirname [file dirname [file normalize [info script]]]] scripts load.tcl]

# one corner a session, from the finished layout with its tree
set corner $::env(FLOW_CORNER)
set out $::env(HANDOFF_DIR)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# parasitics
extract_routed $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

# timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# abstract, once
if {$corner eq "ss"} {
  # The grid makes pins of its M9 straps only. The M8 straps become pins of their net as well,
  # in this session alone, so that the chip can join the grid on either layer.
  set block [ord::get_db_block]
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
      error "no supply net or pin $name"
    }
    set pin [odb::dbBPin_create $bterm]
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m8} {
          odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "no M8 straps on $name"
    }
    $pin setPlacementStatus FIRM
    puts "supply pin $name: $count M8 straps added"
  }

  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
