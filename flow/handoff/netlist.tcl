source [file join [file dirname [file dirname [file normalize [info script]]]] scripts load.tcl]

# physical-only cells are the masters without a timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[get_lib_cells -quiet */$name] eq ""} {
      lappend physical $name
    }
  }
}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr used $name
  }
}
dict for {name count} $used {
  puts "physical-only cell $name: $count"
}
write_verilog -remove_cells $physical $::env(HANDOFF_OUTPUT)
