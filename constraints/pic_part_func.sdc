set core_period 833.3
set scan_shift 0
source [file join [file dirname [info script]] pic_part_common.sdc]
