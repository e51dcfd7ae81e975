read_lef $::env(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The display controls need the GUI, so the supply wires are dropped from this session's copy to
# leave the cells in view.
set wires {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    lappend wires {*}[$net getSWires]
  }
}
foreach wire $wires {
  odb::dbSWire_destroy $wire
}
save_image -resolution 0.25 $::env(FLOW_IMAGE)
