source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/finish.tcl

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

checkpoint final
write_view final

# GDS: the cells' layouts merged under the routed DEF
set lefs [concat $platform/lef/asap7_tech_1x_201209.lef $::env(FLOW_LEFS)]
exec klayout -b -r [file join [file dirname [info script]] gds_merge.py] \
  -rd design=$build/final.def -rd lefs=$lefs -rd gds=[glob $platform/gds/$cell_gds] \
  -rd tech=$platform/KLayout/asap7.lyt -rd out=[staged $build/final.gds] -rd allow_empty=$gds_allow_empty >@ stdout 2>@ stderr
settle $build/final.gds
