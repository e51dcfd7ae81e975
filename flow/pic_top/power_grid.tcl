# rails and M5/M6 straps for the band's cells, M7 to M9 over the whole die
# M5 at twice the M6 density, so that the memories' M4 rails and the rows that end at a macro's halo
# meet more of it
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.384 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0

# bump columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set die_ux [expr {[[$block getDieArea] xMax] / double($dbu)}]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set centres [lsort -real $centres]
if {[llength $centres] != $partition_count || [llength $bump_channel_columns] != $partition_count - 1} {
  error "bump columns need $partition_count placed $partition_master instances and [expr {$partition_count - 1}] channel columns"
}

set columns {}
lassign $bump_end_columns west_net west_offset east_net east_offset
lappend columns $west_net [expr {[lindex $centres 0] + $west_offset}]
foreach centre $centres {
  foreach {net offset} $bump_partition_columns {
    lappend columns $net [expr {$centre + $offset}]
  }
}
foreach net $bump_channel_columns west [lrange $centres 0 end-1] east [lrange $centres 1 end] {
  lappend columns $net [expr {($west + $east) / 2.0}]
}
lappend columns $east_net [expr {[lindex $centres end] + $east_offset}]

# Each column gets a group of M9 straps of its own net, centred on it, so that a pad lands on
# several straps and feeds them over its whole height. The straps of a group go into one stripe
# command, because pdngen drops a strap that another command puts at minimum spacing.
set group_width [expr {$bump_strap_count * $bump_strap_width + ($bump_strap_count - 1) * $bump_strap_spacing}]
foreach {net x} $columns {
  add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing -pitch $die_ux \
    -offset [expr {$x - ($group_width - $bump_strap_width) / 2.0 - $core_lx}] -number_of_straps 1 \
    -nets [lrepeat $bump_strap_count $net]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M6 are set by hand, because the generated via arrays there break the cut
# spacing of the design rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.16 0.16}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Over a partition M7 is the partition grid's own: straps of the widest M7 width, VDD and VSS evenly
# interleaved on 1.35 um, so that every M6 strap meets a V6 array every 1.35 um. The pattern is
# symmetric about the partition's centre line, with a VSS strap 0.3375 um west of it and a VDD strap
# as far east, because sign-off draws the partition's current at the pin nodes on that line. The
# core grid's M8 crosses them on its 5.2 um pitch.
# A 0.078 um cut pitch fills a 0.544 by 0.288 um crossing with 4 x 7 cuts, whose 46 nm spacing
# keeps the 45 nm that the DRC deck asks of V6. The generator widens the pitch across a 0.288 um
# strap to 0.322 um, so only these wide straps get full arrays.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
set partition_half [expr {[[[ord::get_db] findMaster $partition_master] getWidth] / 2.0 / $dbu}]
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset [expr {fmod($partition_half - 0.3375, 1.35)}]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.16 0.16}

# sensor supply pins on M5 under the M6 straps
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells $sensor_master
add_pdn_connect -grid sensor -layers {M5 M6}

# tile-state and queue macros take their supply on M4 rails
define_pdn_grid -name memory -voltage_domains CORE -macro -cells [list $regfile_master $queue_ram_master] -halo $macro_halo
add_pdn_connect -grid memory -layers {M4 M5}
