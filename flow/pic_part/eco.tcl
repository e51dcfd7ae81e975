source $flow_dir/$level/route.tcl

set slow_corner ss
set eco_setup_margin 5
set eco_hold_margin 5
set eco_fast_hold_margin 5
set eco_slew_margin 0
set case_released_ports {scan_en}
# The partition's constraints keep their reference pin: its ports are not among its 300 worst
# setup endpoints at SS (runs/timer-compare-3).
set port_reference_corners {}
