source $flow_dir/$level/route.tcl

set slow_corner ss
set eco_setup_margin 5
set eco_hold_margin 5
set eco_fast_hold_margin 10
set case_released_ports {scan_en}
# the port budgets count from the reference register as sign-off reads it
set port_reference_measured 1
