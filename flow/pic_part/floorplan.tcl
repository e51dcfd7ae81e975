proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# cell and macro area, counting each flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set scan_master [[ord::get_db] findMaster $twin]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
if {[llength $macros] != 20} {
  error "expected 20 $macro_master instances, found [llength $macros]"
}

# outline: die height is aspect_ratio times its width, and the core (W - 2m)(aW - 2m) holds the
# routed area
set core_target [expr {($cell_area * $layout_growth + $macro_area) / $target_utilization}]
set margin $core_margin
set die_width [expr {((1.0 + $aspect_ratio) * $margin + sqrt(pow((1.0 - $aspect_ratio) * $margin, 2) + $aspect_ratio * $core_target)) / $aspect_ratio}]
set die_width [snap $die_width 0.216]
set die_height [expr {$die_width * $aspect_ratio}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# bin-state macros: two columns of five on each lane's outer side
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# rows between macros shrink when the core is short, down to abutment
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set spare [expr {($core_uy - $core_ly - 5 * $macro_height) / 4.0}]
if {$spare < 0} {
  error [format "five macros of %.2f um do not fit the core height %.2f um" $macro_height [expr {$core_uy - $core_ly}]]
}
set row_gap [expr {floor(min($macro_row_gap, $spare) / $row_height) * $row_height}]
puts [format "macro columns: %.3f um between macros" $row_gap]

lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]] getGridPatternY 0] \
  track_origin track_count track_step
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $macro_via_layer]] getGridPatternX 0] \
  via_track_origin via_track_count via_track_step

set lane_macros [dict create]
foreach inst $macros {
  if {![regexp $lane_pattern [$inst getName] -> lane]} {
    error "no lane in macro name [$inst getName]"
  }
  dict lappend lane_macros $lane $inst
}

foreach lane [lsort -integer [dict keys $lane_macros]] {
  set insts [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [dict get $lane_macros $lane]]
  if {[llength $insts] != 10} {
    error "lane $lane has [llength $insts] macros"
  }
  # lane 0 is mirrored on the west side so that its pins face east into the logic
  if {$lane == 0} {
    set orientation MY
    set inner_x [expr {$core_lx + $macro_width + $macro_column_gap}]
    set outer_x $core_lx
  } else {
    set orientation R0
    set inner_x [expr {$core_ux - 2 * $macro_width - $macro_column_gap}]
    set outer_x [expr {$core_ux - $macro_width}]
  }
  set index 0
  foreach inst $insts {
    set column [expr {$index < 5 ? $inner_x : $outer_x}]
    set slot [expr {$index % 5}]
    set y [expr {$core_uy - ($slot + 1) * $macro_height - $slot * $row_gap}]
    set y [expr {$core_ly + floor(($y - $core_ly) / $row_height) * $row_height}]
    set x [expr {$core_lx + round(($column - $core_lx) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

    # The router reaches a memory pin only on a track of its layer, so the macro moves down onto one.
    # It also moves towards the logic until the pins lie midway between two tracks of the layer above.
    # With a track on or at the edge of the pins, the vias beside them broke spacing by the thousand.
    lassign [[$inst findITerm $macro_track_pin] getAvgXY] found pin_x pin_y
    set shift_y [expr {($pin_y - $track_origin) % $track_step}]
    set shift_x [expr {($pin_x - $via_track_origin - $via_track_step / 2) % $via_track_step}]
    if {$lane == 0 && $shift_x} {
      set shift_x [expr {$shift_x - $via_track_step}]
    }
    lassign [$inst getLocation] macro_x macro_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$macro_x - $shift_x}] [expr {$macro_y - $shift_y}]
    $inst setPlacementStatus FIRM
    incr index
  }
}

# pins on the south edge, lane 0 in the west half and lane 1 in the east half
set lane_buses {entry_valid entry_kind entry_bin entry_index word_ready word_valid word_data word_bin word_last}
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
    dict incr bus_width $base
  }
}
set lanes [dict get $bus_width entry_valid]
set lane_pins [dict create]
set shared_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit] && $base in $lane_buses} {
    set lane [expr {$bit / ([dict get $bus_width $base] / $lanes)}]
    dict lappend lane_pins $lane $name
  } elseif {$name ne "core_clk"} {
    lappend shared_pins $name
  }
}

# lane pins stay clear of the macro columns, whose lower layers are blocked
set middle [expr {$die_width / 2.0}]
set shared_half 6.0
set column_edge [expr {$core_lx + 2 * $macro_width + $macro_column_gap + $macro_halo}]
set lane_span [expr {($middle - $shared_half - $column_edge) / double($lanes / 2)}]
foreach lane [dict keys $lane_pins] {
  if {$lane < $lanes / 2} {
    set start [expr {$column_edge + $lane * $lane_span}]
  } else {
    set start [expr {$middle + $shared_half + ($lane - $lanes / 2) * $lane_span}]
  }
  set end [expr {$start + $lane_span}]
  set_io_pin_constraint -pin_names [dict get $lane_pins $lane] -region [format "bottom:%.3f-%.3f" $start $end]
}
set_io_pin_constraint -pin_names $shared_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - $shared_half}] [expr {$middle + $shared_half}]]
set_io_pin_constraint -pin_names {core_clk} \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

place_pins -hor_layers M4 -ver_layers $pin_layers
