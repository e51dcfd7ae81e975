read_db $::env(GATE_DB)
write_verilog $::env(GATE_NETLIST)
