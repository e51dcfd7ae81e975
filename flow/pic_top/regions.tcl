# Placement regions for the units that the floorplan puts in fixed places: each partition's
# dispatch stage (and, if asked, its lanes' allocator and beat slices) under the partition, the
# walker at the west end and the register file with its crossings beside the sensor. Synthesis
# leaves names on registers alone, so a region starts from its registers by name and takes each
# unnamed cell whose loads all lie in that region already.

proc flop_area {master} {
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set scan_master [[ord::get_db] findMaster $twin]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
  }
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# registers by name
set region_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {"dispatch" in $region_groups && [regexp {^u_dispatch\.stage(\d)\\?\[} $name -> column]} {
    dict set region_of $name column$column
  } elseif {[regexp {^u_writer\.g_lane\\?\[(\d+)\\?\]\.u_(alloc|beat)\.} $name -> lane kind] && $kind in $region_groups} {
    dict set region_of $name column[expr {$lane / 2}]
  } elseif {"walker" in $region_groups && [regexp {^u_walker[.\\]} $name]} {
    dict set region_of $name walker
  } elseif {"fabric" in $region_groups && [regexp {^(u_ahb_regs|u_cdc_\w+|u_hclk_reset_sync)[.\\]} $name]} {
    dict set region_of $name fabric
  } elseif {"arbiter" in $region_groups && [regexp {^u_writer\.u_arbiter\.u_(west|east)[.\\]} $name -> half]} {
    dict set region_of $name arbiter_$half
  }
}
set named [dict size $region_of]

proc load_region {inst} {
  global region_of
  set region ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set name [[$load getInst] getName]
      if {![dict exists $region_of $name]} {
        return ""
      }
      if {$region eq ""} {
        set region [dict get $region_of $name]
      } elseif {[dict get $region_of $name] ne $region} {
        return ""
      }
    }
  }
  return $region
}

# unnamed logic, from the registers back through cells whose every load is in one region
set pending [dict keys $region_of]
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[dict exists $region_of [$cell getName]] || [$master isBlock] || [$master isSequential]} {
          continue
        }
        set region [load_region $cell]
        if {$region ne ""} {
          dict set region_of [$cell getName] $region
          lappend next [$cell getName]
        }
      }
    }
  }
  set pending $next
}
puts [format "regions: %d registers by name, %d cells of their logic" $named [expr {[dict size $region_of] - $named}]]

set members [dict create]
set need [dict create]
dict for {name region} $region_of {
  set inst [$block findInst $name]
  dict lappend members $region $inst
  dict set need $region [expr {([dict exists $need $region] ? [dict get $need $region] : 0.0) + [flop_area [$inst getMaster]]}]
}
proc rows_needed {region} {
  global need region_density
  expr {([dict exists $need $region] ? [dict get $need $region] : 0.0) / $region_density}
}

# area that tile-state macros and their halos take from a box
proc blocked_area {lx ly ux uy} {
  global block dbu regfile_master macro_halo
  set blocked 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $regfile_master} {
      continue
    }
    set box [$inst getBBox]
    set overlap_x [expr {min($ux, [$box xMax] / double($dbu) + $macro_halo) - max($lx, [$box xMin] / double($dbu) - $macro_halo)}]
    set overlap_y [expr {min($uy, [$box yMax] / double($dbu) + $macro_halo) - max($ly, [$box yMin] / double($dbu) - $macro_halo)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set blocked [expr {$blocked + $overlap_x * $overlap_y}]
    }
  }
  return $blocked
}

proc make_region {name boxes} {
  global block dbu region_type members
  if {![dict exists $members $name]} {
    return
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $region_type
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] lx ly ux uy
    odb::dbBox_create $region $lx $ly $ux $uy
  }
  foreach inst [dict get $members $name] {
    $region addInst $inst
  }
  puts [format "region %s: %d cells of %.1f um2 in %s" $name [llength [dict get $members $name]] \
    [expr {[rows_needed $name] * $::region_density}] [lmap box $boxes {lmap value $box {format %.2f $value}}]]
}

# Under each partition, from its west edge or its first tile-state macro, whichever is further
# west, to the next partition's, down from the top of the band as far as the cells need.
proc column_edge {column} {
  global lane_x part_x channel macro_halo
  expr {min([lindex $part_x $column] - $channel / 2.0, [lindex $lane_x [expr {2 * $column}]] - $macro_halo)}
}
for {set column 0} {$column < $partition_count} {incr column} {
  set lx [expr {$column == 0 ? [lindex $lane_x 0] - $macro_halo : [column_edge $column]}]
  if {$column < $partition_count - 1} {
    set ux [column_edge [expr {$column + 1}]]
  } else {
    set ux [expr {$queue_west_x - $macro_halo}]
  }
  set width [expr {$ux - $lx}]
  set height [expr {[rows_needed column$column] / $width}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set blocked [blocked_area $lx [expr {$band_top - $height}] $ux $band_top]
    set height [expr {([rows_needed column$column] + $blocked) / $width}]
  }
  set low [expr {max($core_ly, [row_y [expr {$band_top - $height}]])}]
  set column${column}_low $low
  make_region column$column [list [list $lx $low $ux $band_top]]
}

# Each half of the beat arbiter takes a box under the channel between its two partitions, just
# below their column regions, where the beats of its four lanes meet.
foreach {half first} {west 0 east 2} {
  set second [expr {$first + 1}]
  set middle [expr {([lindex $part_x $first] + $part_width + [lindex $part_x $second]) / 2.0}]
  set top [expr {min([set column${first}_low], [set column${second}_low])}]
  set lx [expr {$middle - $arbiter_width / 2.0}]
  set ux [expr {$middle + $arbiter_width / 2.0}]
  set height [expr {[rows_needed arbiter_$half] / $arbiter_width}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set blocked [blocked_area $lx [expr {$top - $height}] $ux $top]
    set height [expr {([rows_needed arbiter_$half] + $blocked) / $arbiter_width}]
  }
  set low [expr {max($core_ly, [row_y [expr {$top - $height}]])}]
  make_region arbiter_$half [list [list $lx $low $ux $top]]
}

# walker: the strip west of the first tile-state macro, then east below the first region as far
# as needed
set strip_ux [expr {[lindex $lane_x 0] - $macro_halo}]
set strip_area [expr {($strip_ux - $core_lx) * ($band_top - $core_ly)}]
set boxes [list [list $core_lx $core_ly $strip_ux $band_top]]
set under_uy [expr {min($regfile_y - $macro_halo, $column0_low)}]
set rest [expr {[rows_needed walker] - $strip_area}]
if {$rest > 0} {
  set under_ux [expr {$strip_ux + $rest / ($under_uy - $core_ly)}]
  lappend boxes [list $strip_ux $core_ly $under_ux $under_uy]
}
make_region walker $boxes

# register file and crossings: two boxes beside the sensor's ring, as tall as the ring
set fabric_uy [expr {$sensor_y + $sensor_height + $sensor_keepout}]
set fabric_width [expr {[rows_needed fabric] / 2.0 / ($fabric_uy - $core_ly)}]
make_region fabric [list \
  [list [expr {$sensor_west - $fabric_width}] $core_ly $sensor_west $fabric_uy] \
  [list $sensor_east $core_ly [expr {$sensor_east + $fabric_width}] $fabric_uy]]
