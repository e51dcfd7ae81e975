set clock_layers M4-M6
set bottom_routing_layer M2
set top_routing_layer M6
set layer_adjustments {M2 0.3 M3 0.2 M4-M6 0.1}
set congestion_iterations 100

set route_setup_margin 10
set route_hold_margin 10

# A second detailed-route call, on new wires for the nets that the first left with violations:
# a short left at a register file's pin stops extraction.
set route_calls 2
