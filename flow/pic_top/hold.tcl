set fast_hold_margin 8
set hold_buffer_percent 20

# the clock groups against the budget at the fast corner, on the tree as built
source $flow_dir/$level/clock_check.tcl
