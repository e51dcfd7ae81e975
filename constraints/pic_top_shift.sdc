set core_period 5000.0
set fabric_period 5000.0
set scan_shift 1
source [file join [file dirname [info script]] pic_top_common.sdc]
