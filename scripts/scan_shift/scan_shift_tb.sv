module scan_driver #(parameter int CHAINS = 8, parameter int CHECK_BITS = 64) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 5.0;

  int length[CHAINS];
  bit invert[CHAINS];
  bit stimulus[CHAINS][$];
  logic response[CHAINS][$];
  int failed = 0;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // the lag at which the response follows the stimulus, or -1
  function automatic int observed_lag(int chain, int longest);
    for (int lag = 1; lag + CHECK_BITS <= response[chain].size() && lag <= longest; lag++) begin
      bit same = 1'b1;
      for (int index = 0; index < CHECK_BITS && same; index++) begin
        if (response[chain][index + lag] !== (stimulus[chain][index] ^ invert[chain])) same = 1'b0;
      end
      if (same) return lag;
    end
    return -1;
  endfunction

  int longest = 0;
  int total;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] <= 0) begin
        $error("scan: no length for chain %0d", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        $error("scan: no inversion for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    total = longest + CHECK_BITS;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < total; index++) stimulus[chain].push_back($urandom_range(1));
    end

    // sample what the last edge shifted out, then present the next bit
    scan_in = '0;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain].push_back(scan_out[chain]);
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int index = 0; index < CHECK_BITS; index++) begin
        if (response[chain][index + length[chain]] !== (stimulus[chain][index] ^ invert[chain])) begin
          mismatches++;
          if (first < 0) first = index;
        end
      end
      if (mismatches == 0) begin
        $display("scan: chain %0d: %0d bits out after %0d cycles%s", chain, CHECK_BITS, length[chain],
                 invert[chain] ? ", inverted" : "");
      end else begin
        failed++;
        $display("scan: chain %0d: %0d of %0d bits wrong after %0d cycles, first at bit %0d (got %b), lag seen %0d",
                 chain, mismatches, CHECK_BITS, length[chain], first, response[chain][first + length[chain]],
                 observed_lag(chain, longest + CHECK_BITS));
      end
    end
    if (failed != 0) begin
      $error("scan: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule

module scan_part_tb;

  logic clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_driver #(.CHAINS(8)) driver (.clk, .scan_in, .scan_out);

  pic_part dut (
    .core_clk(clk),
    .rst_n(1'b1),
    .stall(1'b0),
    .entry_valid('0),
    .entry_kind('0),
    .entry_bin('0),
    .entry_index('0),
    .word_ready('0),
    .word_valid(),
    .word_data(),
    .word_bin(),
    .word_last(),
    .hold_req(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

module scan_top_tb;

  logic clk;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  scan_driver #(.CHAINS(9)) driver (.clk, .scan_in, .scan_out);

  // chain 8 holds the hclk flops, so both clocks shift together
  pic_top dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .hclk(clk),
    .hresetn(1'b1),
    .prim_valid(1'b0),
    .prim_ready(),
    .prim_data('0),
    .axi_awvalid(),
    .axi_awready(1'b0),
    .axi_awaddr(),
    .axi_awid(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awcache(),
    .axi_awprot(),
    .axi_wvalid(),
    .axi_wready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .axi_bid('0),
    .axi_bresp('0),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst('0),
    .ahb_hprot('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
