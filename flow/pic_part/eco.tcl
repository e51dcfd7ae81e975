source $flow_dir/$level/route.tcl

set slow_corner ss
set eco_setup_margin 5
set eco_hold_margin 5
set eco_fast_hold_margin 5
set case_released_ports {scan_en}
set port_reference_measured 0
