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

# Each bump column gets a group of M9 straps of its own net, centred on the column, so that a pad
# lands on several straps and feeds them over its whole height. The straps of a group go into one
# stripe command, because pdngen drops a strap that another command puts at minimum spacing.
set core_lx [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set group_width [expr {$bump_strap_count * $bump_strap_width + ($bump_strap_count - 1) * $bump_strap_spacing}]
foreach {net first} $bump_first {
  add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing -pitch $bump_pitch \
    -offset [expr {$first - ($group_width - $bump_strap_width) / 2.0 - $core_lx}] -nets [lrepeat $bump_strap_count $net]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M6 are set by hand, because the generated via arrays there break the cut
# spacing of the design rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.16 0.16}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.2 0.2}

# partitions join from M7 onto their M6 straps
# M7 over a partition is the partition grid's own: pairs on 5.4 um centred on the block, and more
# pairs 1.35 um apart beside its centre. The static IR analysis draws a hardened block's whole
# current through the node of each supply pin nearest the block's centre, so the drop there is
# set by the M7 and V6 around that column. Offsets of four steps fall on the 5.4 um pairs.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
set partition_half [expr {[[[ord::get_db] findMaster $partition_master] getWidth] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set centre_vss [expr {$partition_half - 0.336}]
add_pdn_stripe -grid partition -layer M7 -width 0.288 -spacing 0.384 -pitch 5.4 -offset [expr {fmod($centre_vss, 5.4)}]
foreach step {-3 -2 -1 1 2 3} {
  add_pdn_stripe -grid partition -layer M7 -width 0.288 -spacing 0.384 -pitch 5.4 \
    -offset [expr {$centre_vss + 1.35 * $step}] -number_of_straps 1
}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.16 0.16}

# sensor supply pins on M5 under the M6 straps
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells $sensor_master
add_pdn_connect -grid sensor -layers {M5 M6}

# tile-state and queue macros take their supply on M4 rails
define_pdn_grid -name memory -voltage_domains CORE -macro -cells [list $regfile_master $queue_ram_master] -halo $macro_halo
add_pdn_connect -grid memory -layers {M4 M5}
