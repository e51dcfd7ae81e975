# usage: gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS RTL_FILES..
lassign $argv level out threads
set sources [lrange $argv 3 end]
set platform /opt/orfs/flow/platforms/asap7
set libs $platform/lib/NLDM

set_thread_count $threads

# libraries: LVT first, so that it gives the time unit and the base cells, then RVT and SLVT, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
read_liberty $libs/fakeregfile_128x64.lib
if {$level eq "pic_top"} {
  read_liberty $libs/fakeram7_64x256.lib
  read_liberty views/td_sensor_ss.lib
  if {[info exists ::env(PART_LIB)] && $::env(PART_LIB) ne ""} {
    read_liberty $::env(PART_LIB)
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# DFFHQx4 has no scan twin, and the layout flow swaps DFFHQN for SDFH, so scan flops stay out of
# synthesis too. The weak x1p and xp cells are barred as in the platform.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers keep their names and polarity, constant and equal ones included, so that each register of
# the RTL pairs with one flop in the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the hardened partition stands in the top as a block
if {$level eq "pic_top" && [lsearch -glob $sources */pic_part.sv] >= 0} {
  read_rtl -top pic_top -blackbox pic_part $sources
} else {
  read_rtl -top $level $sources
}
link_design

# Clock gates of the RTL are held as written, so that none is dropped where its enable is constant.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
stat > $out/synth_stat.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_worst_slack -max > $out/synth_slack.txt
report_worst_slack -min >> $out/synth_slack.txt
report_tns > $out/synth_tns.txt
