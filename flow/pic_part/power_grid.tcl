# rails, M5 and M6 straps; M6 straps are the block's supply pins for the top to join from M7
# M5 straps at twice the M6 density, so that each memory's M4 rails meet three or four of them
set strap_pitch_m5 2.7

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# bin-state macros take their supply on M4 rails
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $macro_master -halo $macro_halo
add_pdn_connect -grid regfile -layers {M4 M5}
