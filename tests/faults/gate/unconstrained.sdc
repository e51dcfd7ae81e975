# deliberate test bug: the partition's constraints without their output delays
rename set_output_delay kept_set_output_delay
proc set_output_delay {args} {}
source [file join [file dirname [info script]] .. .. .. constraints pic_part_func.sdc]
rename set_output_delay {}
rename kept_set_output_delay set_output_delay
