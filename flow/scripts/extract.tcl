# Extraction of a routed layout from its DEF, in a session of the open layout tool, which is the
# extractor that sign-off runs (load.tcl, extract_routed). The router's own extraction gave the nets
# 8 to 38% more capacitance from the same rules file (runs/timer-compare-2).
set platform $::env(FLOW_PLATFORM)
set_thread_count $::env(FLOW_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_EXTRACT_DEF)

# The rules file holds no via resistance and the technology LEF none either, so the extractor takes
# the cut layers' resistance from the database. The platform gives it in its RC settings (kohm a
# cut), and sign-off extracts with the same values. Without them the clock nets' wire delays read
# about half of sign-off's, 4 ps of setup on the partition's worst path (runs/timer-compare-3).
set file [open $platform/setRC.tcl]
set vias 0
foreach {match layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $file]] {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "extract: the platform's RC settings name a via layer $layer that the technology lacks"
  }
  $cut setResistance [expr {$kohm * 1000.0}]
  incr vias
}
close $file
if {$vias == 0} {
  error "extract: no via resistance in $platform/setRC.tcl"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
