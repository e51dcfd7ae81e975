source [file join [file dirname [file dirname [file normalize [info script]]]] scripts load.tcl]
source $flow_dir/$level/finish.tcl

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

checkpoint final
write_view final

# GDS: the cells' and the partition's layouts merged under the routed DEF
set lefs [concat $platform/lef/asap7_tech_1x_201209.lef $::env(FLOW_LEFS)]
set gds_files [concat [glob $platform/gds/$cell_gds] $::env(FLOW_BLOCK_GDS)]
exec klayout -b -r $flow_dir/scripts/gds_merge.py \
  -rd design=$build/final.def -rd lefs=$lefs -rd gds=$gds_files \
  -rd tech=$platform/KLayout/asap7.lyt -rd out=[staged $build/final.gds] -rd allow_empty=$gds_allow_empty >@ stdout 2>@ stderr
settle $build/final.gds
