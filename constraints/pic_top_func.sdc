set core_period 833.3
set fabric_period 2500.0
set scan_shift 0
source [file join [file dirname [info script]] pic_top_common.sdc]
