# the router's own settings of this level, which the database keeps for every later stage
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}

set db [ord::get_db]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF master $name"
  }
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The router reaches a memory pin only on a track of its layer, so the macro moves down onto one. It
# also moves towards the logic until its pins lie midway between two tracks of the layer above,
# because a track on the pin's edge gave vias that broke spacing.
proc snap_pins {inst pin facing_east} {
  set tech [ord::get_db_tech]
  lassign [[$::block findTrackGrid [$tech findLayer $::memory_pin_layer]] getGridPatternY 0] origin count step
  lassign [[$::block findTrackGrid [$tech findLayer $::memory_via_layer]] getGridPatternX 0] via_origin count via_step
  lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
  # snap upwards, so that a macro placed on the core's south edge stays inside the core
  set shift_y [expr {($pin_y - $origin) % $step}]
  if {$shift_y} {
    set shift_y [expr {$shift_y - $step}]
  }
  set shift_x [expr {($pin_x - $via_origin - $via_step / 2) % $via_step}]
  if {$facing_east && $shift_x} {
    set shift_x [expr {$shift_x - $via_step}]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $shift_x}] [expr {$y - $shift_y}]
  $inst setPlacementStatus FIRM
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  expr {$a / $x * $b}
}

# A partition is placed on a grid common to the site, the rows and every track pitch up to M7,
# so that its pins and supply straps fall on the top's tracks.
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set step_x [$site getWidth]
set step_y [$site getHeight]
foreach name {M3 M4 M5 M6 M7} {
  set layer [[$db getTech] findLayer $name]
  if {[$layer getDirection] eq "VERTICAL"} {
    set step_x [lcm $step_x [$layer getPitch]]
  } else {
    set step_y [lcm $step_y [$layer getPitch]]
  }
}
set step_x [expr {$step_x / double($dbu)}]
set step_y [expr {$step_y / double($dbu)}]

# outline from the partition's abstract
lassign [master_size $partition_master] part_width part_height
set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [insts_of $partition_master]]
if {[llength $parts] != $partition_count} {
  error "expected $partition_count $partition_master instances, found [llength $parts]"
}
set part_pitch [snap [expr {$part_width + $channel_width}] $step_x]
set channel [expr {$part_pitch - $part_width}]
if {$channel <= 0 || $channel > $channel_limit} {
  error [format "channel of %.3f um is outside 0 to %.1f um" $channel $channel_limit]
}
set die_height [snap [expr {2 * $edge_margin + $part_height + $band_height}] $row_height]
set die_width [snap [expr {$aspect_ratio * $die_height}] [expr {4 * $site_width}]]
set row_span [expr {$partition_count * $part_width + ($partition_count - 1) * $channel}]
set part_x0 [snap_down [expr {($die_width - $row_span) / 2.0}] $step_x]
# the north margin is at most edge_margin
set part_y [expr {ceil(($die_height - $edge_margin - $part_height) / $step_y - 1e-6) * $step_y}]
puts [format "outline: die %.3f x %.3f um, partitions %.3f x %.3f um at y %.3f, channels %.3f um, side margin %.3f um" \
  $die_width $die_height $part_width $part_height $part_y $channel $part_x0]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
proc site_x {x} {
  expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}
}
proc row_y {y} {
  expr {$::core_ly + floor(($y - $::core_ly) / $::row_height + 1e-6) * $::row_height}
}

# partitions west to east along the north edge
set part_x {}
set index 0
foreach inst $parts {
  set x [expr {$part_x0 + $index * $part_pitch}]
  lappend part_x $x
  place_block $inst $x $part_y R0
  incr index
}

# Standard-cell rows are kept to the band under the partitions. The channels and margins beside
# them hold only wires, so no short row there is left without taps.
set band_top [expr {$part_y - $macro_halo}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > round($band_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# write queue macros in the southeast corner, facing each other across the queue logic
lassign [master_size $queue_ram_master] queue_width queue_height
set queue_east_x [site_x [expr {$core_ux - $queue_width}]]
set queue_west_x [site_x [expr {$queue_east_x - $queue_gap - $queue_width}]]
set queue_macros [insts_of $queue_ram_master]
if {[llength $queue_macros] != 2} {
  error "expected 2 $queue_ram_master instances, found [llength $queue_macros]"
}
foreach inst $queue_macros {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "no bank in macro name [$inst getName]"
  }
  # pins are on the west edge in R0, so the west bank is mirrored
  if {$bank == 0} {
    place_block $inst $queue_west_x $core_ly MY
  } else {
    place_block $inst $queue_east_x $core_ly R0
  }
  snap_pins $inst $queue_ram_pin [expr {$bank == 0}]
}
set queue_top [expr {$core_ly + $queue_height}]

# sensor on the vertical centerline near the south edge, its ring free of cells
lassign [master_size $sensor_master] sensor_width sensor_height
set sensor [lindex [insts_of $sensor_master] 0]
set middle_x [expr {$die_width / 2.0}]
set sensor_x [site_x [expr {$middle_x - $sensor_width / 2.0}]]
# Half a row off the row grid puts the ring's edges inside rows, which the taps' halo then removes
# whole. On a row boundary the rail just outside the ring would be cut by the blockage and leave
# the cells of that row without supply.
set sensor_y [expr {[row_y $sensor_height_above_edge] + $row_height / 2.0}]
place_block $sensor $sensor_x $sensor_y R0
set keepout [list [expr {$sensor_x - $sensor_keepout}] [expr {$sensor_y - $sensor_keepout}] \
  [expr {$sensor_x + $sensor_width + $sensor_keepout}] [expr {$sensor_y + $sensor_height + $sensor_keepout}]]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_lx keep_ly keep_ux keep_uy
odb::dbBlockage_create $block $keep_lx $keep_ly $keep_ux $keep_uy

# M1 to M4 are barred over the macro only, as in its LEF. The ring stays open to wires, because
# the band's routes crowd around the sensor.
set sensor_box [$sensor getBBox]
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $name] \
    [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] [$sensor_box yMax]
}
puts [format "sensor at %.3f %.3f, keep-out %.3f %.3f %.3f %.3f" $sensor_x $sensor_y {*}$keepout]
set sensor_west [expr {$sensor_x - $sensor_keepout}]
set sensor_east [expr {$sensor_x + $sensor_width + $sensor_keepout}]

# Allocator tile-state macros: each stands at the west end of the half of its partition's edge
# that carries its lane's words, mirrored so that its pins face east into the slice. Macros move
# west where the next macro, or the queue macros, would leave a slice too little room.
lassign [master_size $regfile_master] regfile_width regfile_height
set regfile_y [row_y [expr {$part_y - $regfile_clearance - $regfile_height}]]
set lane_macros [dict create]
foreach inst [insts_of $regfile_master] {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "no lane in macro name [$inst getName]"
  }
  dict set lane_macros $lane $inst
}
if {[dict size $lane_macros] != 2 * $partition_count} {
  error "expected [expr {2 * $partition_count}] $regfile_master instances, found [dict size $lane_macros]"
}
set lane_step [expr {$part_width / 2.0}]
set lane_pitch [expr {$regfile_width + 2 * $macro_halo + $slice_room}]
set lane_x {}
for {set lane 0} {$lane < 2 * $partition_count} {incr lane} {
  lappend lane_x [expr {[lindex $part_x [expr {$lane / 2}]] + ($lane % 2) * $lane_step}]
}

# A macro above the sensor would close M1 to M4 across the band's middle, so none stands within
# sensor_corridor of its ring; the macros east of it move on as needed.
set corridor_lx [expr {$sensor_west - $sensor_corridor - $macro_halo - $regfile_width}]
set corridor_ux [expr {$sensor_east + $sensor_corridor + $macro_halo}]
set floor -1e9
for {set lane 0} {$lane < 2 * $partition_count} {incr lane} {
  set x [expr {max([lindex $lane_x $lane], $floor)}]
  if {$x > $corridor_lx && $x < $corridor_ux} {
    set x $corridor_ux
  }
  lset lane_x $lane $x
  set floor [expr {$x + $lane_pitch}]
}

set limit [expr {$queue_west_x - $lane_pitch}]
for {set lane [expr {2 * $partition_count - 1}]} {$lane >= 0} {incr lane -1} {
  lset lane_x $lane [expr {min([lindex $lane_x $lane], $limit)}]
  set limit [expr {[lindex $lane_x $lane] - $lane_pitch}]
}
for {set lane 1} {$lane < 2 * $partition_count} {incr lane} {
  set x [lindex $lane_x $lane]
  if {$x - [lindex $lane_x [expr {$lane - 1}]] < $lane_pitch - 1e-6 || ($x > $corridor_lx && $x < $corridor_ux)} {
    error [format "tile-state macros do not fit between the sensor and the queue macros: %s" $lane_x]
  }
}
for {set lane 0} {$lane < 2 * $partition_count} {incr lane} {
  place_block [dict get $lane_macros $lane] [site_x [lindex $lane_x $lane]] $regfile_y MY
  snap_pins [dict get $lane_macros $lane] $regfile_pin 1
}
puts [format "tile-state macros at y %.3f, x %s" $regfile_y [lmap x $lane_x {format %.3f $x}]]

if {$placement_regions} {
  source [file join [file dirname [info script]] regions.tcl]
}

# pins
set pin_groups [dict create prim {} axi {} ahb_in {} ahb_out {} scan_in {} scan_out {} clock {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    prim_* {dict lappend pin_groups prim $name}
    axi_* {dict lappend pin_groups axi $name}
    ahb_hrdata* - ahb_hreadyout - ahb_hresp - hclk - hresetn {dict lappend pin_groups ahb_out $name}
    ahb_* {dict lappend pin_groups ahb_in $name}
    scan_out* {dict lappend pin_groups scan_out $name}
    scan_* {dict lappend pin_groups scan_in $name}
    core_clk - core_rst_n {dict lappend pin_groups clock $name}
    default {error "no pin region for $name"}
  }
}
# Scan inputs enter the first partition's chains, and the top's segments end at the west end of the
# band, so both stand in the west, the outputs next to the clock pins. The AHB-Lite inputs take the
# east end of the west half, next to the sensor's ring.
set scan_out_west [expr {$core_lx + 8.0}]
set scan_out_east [expr {$scan_out_west + $scan_out_width}]
set ahb_east [expr {min($middle_x, $sensor_west) - 1.0}]
set ahb_west [expr {$ahb_east - 59.0}]
set scan_start 40.0
set scan_end [expr {$ahb_west - 1.0}]
set regions [dict create \
  prim [format "left:%.3f-%.3f" $core_ly $band_top] \
  axi [format "right:%.3f-%.3f" [expr {$queue_top + $macro_halo}] $band_top] \
  ahb_in [format "bottom:%.3f-%.3f" $ahb_west $ahb_east] \
  ahb_out [format "bottom:%.3f-%.3f" [expr {$sensor_east + 1.0}] [expr {$sensor_east + 40.0}]] \
  scan_in [format "bottom:%.3f-%.3f" $scan_start $scan_end] \
  scan_out [format "bottom:%.3f-%.3f" $scan_out_west $scan_out_east] \
  clock [format "bottom:%.3f-%.3f" $core_lx [expr {$core_lx + 6.0}]]]
dict for {group names} $pin_groups {
  set_io_pin_constraint -pin_names $names -region [dict get $regions $group]
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
