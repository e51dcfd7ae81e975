source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts read_inputs.tcl]

# The routed netlist with its parasitics, read by the open timer rather than the router. The router
# passes the clock through a clock gate whose test enable is held at 1, so in shift mode it can take a
# gated register as the reference of the port delays, which the open timer and sign-off leave unclocked.
read_views $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS)
read_verilog $::env(HANDOFF_NETLIST)
link_design pic_top
read_spef $::env(HANDOFF_SPEF)

# the constraints as the routed layout reads them, with the port budgets at the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
