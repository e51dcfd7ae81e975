# deliberate test bug: constraints that name a port and a pin the partition lacks
source [file join [file dirname [info script]] .. .. .. constraints pic_part_func.sdc]
set_false_path -from [get_ports no_such_port]
set_multicycle_path 2 -setup -to [get_pins g_lane[0].u_missing/D]
