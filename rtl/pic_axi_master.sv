module pic_axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic         scan_en,
  input  logic         frame_start,

  // queue head
  input  logic         head_valid,
  input  logic [34:0]  head_block,
  input  logic [3:0]   head_strobe,
  input  logic [255:0] head_data,
  output logic         head_take,

  // write channels
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  output logic         axi_error,
  output logic         idle
);

  // A beat counts from its load until its registered response, which also bounds the writes
  // outstanding from the AW handshake. Each write channel has an output register and a skid
  // register, so that the ready inputs steer only the output registers' enables, and the response
  // is registered at the port before it reaches the count.
  logic       address_valid;
  logic       address_skid_valid;
  logic       data_valid;
  logic       data_skid_valid;
  logic       response_ready;
  logic       response_valid;
  logic       response_error;
  logic [7:0] in_flight;
  logic       load;
  logic       address_move;
  logic       data_move;

  assign load = head_valid && (in_flight != 8'd128) && !address_skid_valid && !data_skid_valid;
  assign head_take = load;
  assign address_move = !address_valid || axi_awready;
  assign data_move = !data_valid || axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_skid_valid <= 1'b0;
      data_valid <= 1'b0;
      data_skid_valid <= 1'b0;
      response_ready <= 1'b0;
      response_valid <= 1'b0;
      in_flight <= '0;
    end else begin
      if (address_move) begin
        address_valid <= address_skid_valid || load;
        address_skid_valid <= 1'b0;
      end else if (load) begin
        address_skid_valid <= 1'b1;
      end
      if (data_move) begin
        data_valid <= data_skid_valid || load;
        data_skid_valid <= 1'b0;
      end else if (load) begin
        data_skid_valid <= 1'b1;
      end
      response_ready <= 1'b1;
      response_valid <= axi_bvalid && response_ready;
      in_flight <= in_flight + 8'(load) - 8'(response_valid);
    end
  end

  // SLVERR and DECERR both set bit 1
  always_ff @(posedge clk) begin
    response_error <= axi_bresp[1];
  end

  // skid registers take every load and are read only while their valid is set
  logic        skid_clock;
  logic [34:0] skid_block;
  logic [3:0]  skid_strobe;
  logic [255:0] skid_data;

  pic_clkgate u_skid_gate (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_block <= head_block;
    skid_strobe <= head_strobe;
    skid_data <= head_data;
  end

  // channel registers
  logic address_clock;
  logic data_clock;

  pic_clkgate u_address_gate (
    .clk    (clk),
    .enable (address_move && (address_skid_valid || load)),
    .scan_en(scan_en),
    .gclk   (address_clock)
  );

  pic_clkgate u_data_gate (
    .clk    (clk),
    .enable (data_move && (data_skid_valid || load)),
    .scan_en(scan_en),
    .gclk   (data_clock)
  );

  always_ff @(posedge address_clock) begin
    axi_awaddr <= {(address_skid_valid ? skid_block : head_block), 5'd0};
  end

  always_ff @(posedge data_clock) begin
    axi_wdata <= data_skid_valid ? skid_data : head_data;
    for (int byte_lane = 0; byte_lane < 32; byte_lane++) begin
      axi_wstrb[byte_lane] <= data_skid_valid ? skid_strobe[byte_lane / 8] : head_strobe[byte_lane / 8];
    end
  end

  // handshake outputs drop as soon as the reset asserts, ahead of the synchronous clear
  assign axi_awvalid = address_valid && rst_async_n;
  assign axi_wvalid = data_valid && rst_async_n;
  assign axi_bready = response_ready && rst_async_n;

  // error status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else if (frame_start) begin
      axi_error <= 1'b0;
    end else if (response_valid && response_error) begin
      axi_error <= 1'b1;
    end
  end

  assign idle = (in_flight == 8'd0) && !address_valid && !data_valid;

  outstanding_within_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_flight <= 8'd128);

  response_only_outstanding: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    response_valid |-> in_flight != 8'd0);

  skid_only_when_stalled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    address_skid_valid |-> address_valid);

  address_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr));

  data_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata) && $stable(axi_wstrb));

endmodule
