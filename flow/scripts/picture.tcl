read_lef $::env(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# about 600 pixels across
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 600.0}] $::env(FLOW_IMAGE)
