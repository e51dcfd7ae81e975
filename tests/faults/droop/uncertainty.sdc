source [file join [file dirname [info script]] .. .. .. constraints pic_top_func.sdc]

# setup uncertainty far above the stages' slack, which the check must fail on
set_clock_uncertainty -setup 600 [get_clocks core_clk]
