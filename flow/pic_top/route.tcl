set clock_layers M4-M7
set bottom_routing_layer M2
set top_routing_layer M7
set layer_adjustments {M2 0.3 M3 0.2 M4-M7 0.1}
set congestion_iterations 100

set route_setup_margin 10
set route_hold_margin 10

# Up to three detailed-route calls: a top whose first call ended with 188 violations had none after
# the second.
set route_calls 3
