source [file join [file dirname [info script]] .. .. .. constraints pic_top_func.sdc]

# one partition's stall register taken out of timing, which the check must see as a missing path
set_false_path -from [get_cells {u_stall.g_part[1].u_stage.stall$_*}] -to [get_pins {u_part1/stall_q$_*/D}]
