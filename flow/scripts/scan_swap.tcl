source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN to SDFH of the same drive and Vt; both have only QN, so the data path keeps its polarity.
# Each new flop joins the placement region of the one it replaces, because regions are made at the
# floorplan.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] isSequential] && ![string match ICG* $name]} {
      dict incr kept $name
    }
    continue
  }
  set twin [$db findMaster SDFH${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced"
dict for {name count} $kept {
  puts "scan swap: $count $name kept without scan"
}

set members 0
foreach region [$block getRegions] {
  incr members [llength [$region getRegionInsts]]
}
puts "scan swap: $members cells in placement regions"

global_connect
checkpoint 3_scan_swap
