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

# Budgets from the routed tops of commits 6d9811d and 2fa48ad (flow/handoff/budgets.tcl): the top's
# worst side over the four copies, with 40 ps kept, in 10 ps steps, and never below an earlier cut,
# the first from the placed top of commit 395ff06. An input's budget is its arrival at the partition pin, an output's the top's
# share from the pin to the capturing register. The scan ports keep 250 ps, since they carry no data
# in functional mode.
set budgets {
  rst_n          input  560
  stall          input  320
  entry_valid[*] input  380
  entry_kind[*]  input  370
  entry_bin[*]   input  420
  entry_index[*] input  420
  word_ready[*]  input  350
  scan_in[*]     input  250
  word_valid[*]  output 510
  word_data[*]   output 150
  word_bin[*]    output 140
  word_last[*]   output 150
  hold_req       output 520
  scan_out[*]    output 250
}
foreach {name direction budget} $budgets {
  if {$scan_shift} {
    set budget [expr {0.4 * $core_period}]
  }
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max $budget [get_ports $name]
    set_input_delay {*}$outside -min 0 [get_ports $name]
  } else {
    set_output_delay {*}$outside -max $budget [get_ports $name]
    set_output_delay {*}$outside -min 0 [get_ports $name]
  }
}

