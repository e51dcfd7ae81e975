source $flow_dir/$level/route.tcl

set slow_corner ss
set eco_setup_margin 5
set eco_hold_margin 5
set eco_fast_hold_margin 10
set case_released_ports {scan_en}
# Measuring the port reference in this session left the repairs padding hold on the scan inputs
# into u_part0 by 150 ps more than the layout needed, so the ECO keeps the constraints' own pin
# (runs/backend-top-6, run B).
set port_reference_measured 0
