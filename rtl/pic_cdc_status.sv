module pic_cdc_status (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        level_rst_n,
  input  logic        core_ready,
  input  logic        core_frame_open,
  input  logic        core_flushing,
  input  logic        core_run,
  input  logic        core_done,
  input  logic        core_axi_error,
  input  logic        core_pool_overflow,
  input  logic [23:0] core_pool_used,
  input  logic [15:0] core_empty_boxes,
  output logic        ready,
  output logic        frame_open,
  output logic        flushing,
  output logic        run,
  output logic        done,
  output logic        axi_error,
  output logic        pool_overflow,
  output logic [23:0] pool_used,
  output logic [15:0] empty_boxes
);

  // level bits
  // cleared only while the core is seen in reset and not by the hclk reset, so that a command written
  // just after an hclk reset is judged on the core's present state
  logic [6:0] level_in;
  logic [6:0] level_seen;

  assign level_in = {core_run, core_pool_overflow, core_axi_error, core_done, core_flushing, core_frame_open, core_ready};

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_level
    pic_sync #(
      .STAGES     (2),
      .RESET_VALUE(1'b0)
    ) u_level_sync (
      .clk  (hclk),
      .rst_n(level_rst_n),
      .d    (level_in[bit_index]),
      .q    (level_seen[bit_index])
    );
  end

  assign ready = level_seen[0];
  assign frame_open = level_seen[1];
  assign flushing = level_seen[2];
  assign done = level_seen[3];
  assign axi_error = level_seen[4];
  assign pool_overflow = level_seen[5];
  assign run = level_seen[6];

  // counters are held by the core while done is high, so they are copied once it is seen
  logic done_previous;
  logic done_rise;

  assign done_rise = done & ~done_previous;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      done_previous <= 1'b0;
      pool_used <= 24'd0;
      empty_boxes <= 16'd0;
    end else begin
      done_previous <= done;
      if (done_rise) begin
        pool_used <= core_pool_used;
        empty_boxes <= core_empty_boxes;
      end
    end
  end

endmodule
