source $flow_dir/$level/route.tcl

set slow_corner ss
set eco_setup_margin 5
set eco_hold_margin 5
set eco_fast_hold_margin 10
# The slow sessions repair slew with 3% of each limit in hand: with the sign-off extractor in the
# flow, six clock-gate test-enable pins read 323 ps against 320 ps at sign-off after the router had
# taken them as met (runs/timer-compare-2).
set eco_slew_margin 3
set case_released_ports {scan_en}
# The slow sessions count the port budgets from the reference register's late and early arrivals,
# as sign-off does, where the constraints' reference pin reads outputs from its early arrival (53
# ps apart at SS). At FF the constraints' own pin agrees with sign-off's hold within 0.1 ps, and
# measuring there once left the repairs padding hold on the scan inputs into u_part0 by 150 ps
# more than the layout needed (runs/backend-top-6, run B), so the fast session keeps the pin.
set port_reference_corners {ss}
