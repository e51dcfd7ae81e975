# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays take twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# The sensor's three views carry the same timing figures, so it is treated as typical only too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */td_sensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */td_sensor]

# Scan enable selects the mode: 0 is functional capture, 1 is scan shift.
set_case_analysis $scan_shift [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Sign-off times a port against the reference register's late arrival for setup and its early one
# for hold, with no reconvergence credit. A timer that takes the reference on the capture side reads
# outputs differently, so such a session can measure the register itself once its parasitics are
# read and set port_reference_arrival(CLOCK) to {early late}. The budgets then count from these
# numbers against the ideal clock edge.
proc budget_reference {clock} {
  if {[info exists ::port_reference_arrival($clock)]} {
    return [list [list -clock $clock] {*}$::port_reference_arrival($clock)]
  }
  return [list [at_mean_arrival $clock] 0.0 0.0]
}
set core_outside [budget_reference core_clk]
set fabric_outside [budget_reference hclk]

proc budget {outside inputs input_max outputs output_max} {
  lassign $outside words early late
  if {[llength $inputs]} {
    set_input_delay {*}$words -max [expr {$input_max + $late}] [get_ports $inputs]
    set_input_delay {*}$words -min [expr {0 + $early}] [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$words -max [expr {$output_max - $late}] [get_ports $outputs]
    set_output_delay {*}$words -min [expr {0 - $early}] [get_ports $outputs]
  }
}

set prim_inputs {prim_valid prim_data[*]}
set prim_outputs {prim_ready}
set axi_inputs {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}
set axi_outputs {axi_awvalid axi_awaddr[*] axi_awid[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
  axi_awcache[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}
set ahb_inputs {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hwdata[*] ahb_hready}
set ahb_outputs {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
set core_scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

if {$scan_shift} {
  set core_share [expr {0.4 * $core_period}]
  set fabric_share [expr {0.4 * $fabric_period}]
  budget $core_outside [concat $prim_inputs $axi_inputs $core_scan_inputs] $core_share \
    [concat $prim_outputs $axi_outputs $core_scan_outputs] $core_share
  budget $fabric_outside [concat $ahb_inputs {scan_in[8]}] $fabric_share \
    [concat $ahb_outputs {scan_out[8]}] $fabric_share
} else {
  budget $core_outside $prim_inputs 300 $prim_outputs 300
  budget $core_outside $axi_inputs 420 $axi_outputs 450
  budget $fabric_outside $ahb_inputs 1000 $ahb_outputs 1000

  # Scan ports carry no data in functional mode, but the last flop of each chain still drives its
  # output, so every scan port keeps the shift share of its own clock.
  budget $core_outside $core_scan_inputs [expr {0.4 * $core_period}] $core_scan_outputs [expr {0.4 * $core_period}]
  budget $fabric_outside {scan_in[8]} [expr {0.4 * $fabric_period}] {scan_out[8]} [expr {0.4 * $fabric_period}]
}

# clock domain crossings
# core_clk and hclk are asynchronous, and every path between them ends in a two-flop synchronizer or
# in a register that a synchronized toggle loads. The data delay is bounded to one core period so
# that the held word settles well before it is taken; hold between unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# resets
# Both resets are asserted asynchronously. Each reaches only its own reset synchronizers and the
# other domain's two-flop reset indication. Each is bounded to one period of its own domain and has
# no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $fabric_period
set_false_path -hold -from [get_ports hresetn]

# The handshake outputs fall as soon as their reset asserts, through a gate driven by a reset
# synchronizer of their own whose clear follows the pin. The pin to that clear is bounded above, and
# the timer does not trace on through the clear, so the assertion itself has no timed path; the
# synchronizer's release to the outputs is an ordinary path held to the output budget.

