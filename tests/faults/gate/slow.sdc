# deliberate test bug: the partition's constraints at half the period
set core_period 416.7
set scan_shift 0
source [file join [file dirname [info script]] .. .. .. constraints pic_part_common.sdc]
