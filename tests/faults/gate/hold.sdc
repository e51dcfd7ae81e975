# deliberate test bug: a hold uncertainty that no path can meet
source [file join [file dirname [info script]] .. .. .. constraints pic_part_func.sdc]
set_clock_uncertainty -hold 300 [get_clocks core_clk]
