module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.8333;
  localparam real HCLK_PERIOD = 2.5;

  int idle_cycles = 400;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // idle inputs
  logic         prim_valid = 1'b0;
  logic [159:0] prim_data = '0;
  logic         axi_awready = 1'b0;
  logic         axi_wready = 1'b0;
  logic         axi_bvalid = 1'b0;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;

  logic         prim_ready;
  logic         axi_awvalid;
  logic [39:0]  axi_awaddr;
  logic [3:0]   axi_awid;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [8:0]   scan_out;

  pic_top dut (.*);

  logic [5:0] controls;
  assign controls = {prim_ready, axi_awvalid, axi_wvalid, axi_bready, ahb_hreadyout, ahb_hresp};
  string names[6] = '{"prim_ready", "axi_awvalid", "axi_wvalid", "axi_bready", "ahb_hreadyout", "ahb_hresp"};

  bit checking = 1'b0;
  int unknown[6];
  int samples = 0;

  task automatic sample();
    samples++;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if ($isunknown(controls[5 - bit_index])) begin
        if (unknown[bit_index] == 0) begin
          $display("xprop: %s is %b at %0t", names[bit_index], controls[5 - bit_index], $realtime);
        end
        unknown[bit_index]++;
      end
    end
  endtask

  // sample both domains just before their rising edges
  always @(negedge core_clk) if (checking) sample();
  always @(negedge hclk) if (checking) sample();

  int failed = 0;

  initial begin
    void'($value$plusargs("cycles=%d", idle_cycles));

    // both resets held, then released apart
    repeat (16) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #0.1 hresetn = 1'b1;

    // synchronizers of both domains settle before the check starts
    repeat (8) @(posedge hclk);
    checking = 1'b1;
    repeat (idle_cycles) @(posedge core_clk);
    checking = 1'b0;

    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (unknown[bit_index] != 0) begin
        $display("xprop: %s unknown in %0d of %0d samples", names[bit_index], unknown[bit_index], samples);
        failed++;
      end
    end
    if (samples == 0) begin
      $error("xprop: no samples taken");
    end else if (failed != 0) begin
      $error("xprop: %0d control outputs unknown after reset", failed);
    end else begin
      $display("xprop: PASS, 6 control outputs known in %0d samples over %0d core cycles", samples, idle_cycles);
    end
    $finish;
  end

endmodule
