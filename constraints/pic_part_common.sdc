# clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bin-state SRAM view is typical only, so its delays take twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable selects the mode: 0 is functional capture, 1 is scan shift.
set_case_analysis $scan_shift [get_ports scan_en]

# port drivers and loads
# The partition's timing views are written with skip_port_drivers set, because a driving cell on the
# clock port would be counted into every arc of the views.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set inputs [get_ports {rst_n stall entry_valid[*] entry_kind[*] entry_bin[*] entry_index[*] word_ready[*] scan_in[*]}]
set outputs [get_ports {word_valid[*] word_data[*] word_bin[*] word_last[*] hold_req scan_out[*]}]

# A first cut: every port is registered on both sides, so a top flop's clock to output and about
# 150 ps of wire give 250 ps each way. The figures will be taken from the top's placement.
if {$scan_shift} {
  set input_budget [expr {0.4 * $core_period}]
  set output_budget [expr {0.4 * $core_period}]
} else {
  set input_budget 250
  set output_budget 250
}
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
