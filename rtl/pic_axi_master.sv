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

  // a beat counts from its load into the channel registers until its response, which
  // also bounds the writes outstanding from the AW handshake
  logic       address_valid;
  logic       data_valid;
  logic       response_ready;
  logic [7:0] in_flight;
  logic       load;
  logic       response;

  assign load = head_valid && (in_flight != 8'd128) && (!address_valid || axi_awready) && (!data_valid || axi_wready);
  assign head_take = load;
  assign response = axi_bvalid && response_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
      response_ready <= 1'b0;
      in_flight <= '0;
    end else begin
      if (load) begin
        address_valid <= 1'b1;
      end else if (axi_awready) begin
        address_valid <= 1'b0;
      end
      if (load) begin
        data_valid <= 1'b1;
      end else if (axi_wready) begin
        data_valid <= 1'b0;
      end
      response_ready <= 1'b1;
      in_flight <= in_flight + 8'(load) - 8'(response);
    end
  end

  // channel registers
  logic channel_clock;

  pic_clkgate u_channel_gate (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (channel_clock)
  );

  always_ff @(posedge channel_clock) begin
    axi_awaddr <= {head_block, 5'd0};
    axi_wdata <= head_data;
    for (int byte_lane = 0; byte_lane < 32; byte_lane++) begin
      axi_wstrb[byte_lane] <= head_strobe[byte_lane / 8];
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
    end else if (response && (axi_bresp inside {2'b10, 2'b11})) begin
      axi_error <= 1'b1;
    end
  end

  assign idle = (in_flight == 8'd0) && !address_valid && !data_valid;

  outstanding_within_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_flight <= 8'd128);

  response_only_outstanding: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    response |-> in_flight != 8'd0);

  address_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr));

  data_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata) && $stable(axi_wstrb));

endmodule
