# Flat setup and hold of both levels in one mode and corner, and the worst boundary paths.

source [file join [file dirname [info script]] flat_load.tcl]
require_env {CHECK_MODE CHECK_CHECKS CHECK_LOG_DIR}
set mode $::env(CHECK_MODE)
set failed 0

set boundary {}
foreach partition $partitions {
  lappend boundary {*}[get_pins $partition/*]
}
if {[llength $boundary] == 0} {
  puts "ERROR no partition pins found"
  exit 1
}

foreach check $::env(CHECK_CHECKS) {
  switch -- $check {
    setup { set delay max }
    hold { set delay min }
    default {
      puts "ERROR unknown check $check"
      exit 1
    }
  }
  set worst [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  # an unconstrained design reports an infinite slack
  if {![string is double -strict $worst] || ![string is double -strict $tns] || abs($worst) > 1e20} {
    puts "ERROR no $check slack in mode $mode at $corner ($worst)"
    exit 1
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  incr failed [expr {$worst < 0}]
  puts [format "%s %s %s: worst slack %.1f ps, TNS %.1f ps %s" $mode $corner $check $worst $tns $verdict]

  # the worst path between registers, apart from the port paths and not judged on its own
  set inner [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 1 -sort_by_slack]
  if {[llength $inner]} {
    set path [lindex $inner 0]
    puts [format "%s %s %s: worst slack between registers %.1f ps, %s to %s" $mode $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  puts "worst $check path ($mode, $corner):"
  report_checks -path_delay $delay -format full_clock -digits 1

  puts "worst $check paths across the partition boundary ($mode, $corner):"
  report_checks -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -path_delay $delay -through $boundary -format full_clock -fields {fanout cap slew} -digits 1
}

# nets without parasitics, which a placed level has on its unbuffered clock nets
report_parasitic_annotation -report_unannotated > $::env(CHECK_LOG_DIR)/unannotated_${mode}_${corner}.txt
report_parasitic_annotation

puts "flat timing $mode $corner: $failed failed"
if {$failed} {
  exit 1
}
