module pic_part #(
  parameter int LANES = 2,
  localparam int BIN_BITS = (LANES == 1) ? 8 : 7
) (
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       stall,
  input  logic [LANES-1:0]           entry_valid,
  input  logic [2*LANES-1:0]         entry_kind,
  input  logic [BIN_BITS*LANES-1:0]  entry_bin,
  input  logic [96*LANES-1:0]        entry_index,
  input  logic [LANES-1:0]           word_ready,
  output logic [LANES-1:0]           word_valid,
  output logic [64*LANES-1:0]        word_data,
  output logic [BIN_BITS*LANES-1:0]  word_bin,
  output logic [LANES-1:0]           word_last,
  output logic                       hold_req,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                 scan_out
);

  localparam int WORD_BITS = BIN_BITS + 65;

  if (LANES < 1 || LANES > 2) begin : g_lanes_range
    $error("pic_part supports LANES = 1 or 2");
  end

  // port registers
  logic             reset_n;
  logic             stall_q;
  logic [LANES-1:0] ready_q;
  logic [LANES-1:0] above_threshold;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // the checks below wait until the registered reset has been seen low once
  logic reset_seen;

  pic_reset_seen u_reset_seen (
    .clk     (core_clk),
    .reset_n (reset_n),
    .seen    (reset_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stall_q <= 1'b0;
      ready_q <= '0;
      hold_req <= 1'b0;
    end else begin
      stall_q <= stall;
      ready_q <= word_ready;
      hold_req <= |above_threshold;
    end
  end

  // lanes and their word FIFOs
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]                 push_count;
    logic [1:0][WORD_BITS-1:0]  push_data;
    logic [WORD_BITS-1:0]       out_data;

    pic_lane #(
      .BIN_BITS (BIN_BITS)
    ) u_lane (
      .clk         (core_clk),
      .reset_n     (reset_n),
      .stall       (stall_q),
      .scan_en     (scan_en),
      .entry_valid (entry_valid[lane]),
      .entry_kind  (entry_kind[2*lane +: 2]),
      .entry_bin   (entry_bin[BIN_BITS*lane +: BIN_BITS]),
      .entry_index (entry_index[96*lane +: 96]),
      .push_count  (push_count),
      .push_data   (push_data)
    );

    pic_word_fifo #(
      .WIDTH     (WORD_BITS),
      .DEPTH     (24),
      .THRESHOLD (8)
    ) u_fifo (
      .clk             (core_clk),
      .reset_n         (reset_n),
      .push_count      (push_count),
      .push_data       (push_data),
      .permit          (ready_q[lane]),
      .out_valid       (word_valid[lane]),
      .out_data        (out_data),
      .above_threshold (above_threshold[lane])
    );

    assign word_data[64*lane +: 64] = out_data[63:0];
    assign word_bin[BIN_BITS*lane +: BIN_BITS] = out_data[64 +: BIN_BITS];
    assign word_last[lane] = out_data[WORD_BITS-1];

    permitted_word: assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1 || !reset_seen)
      word_valid[lane] |-> $past(word_ready[lane], 2));
  end

  // chains are stitched in the layout flow
  assign scan_out = 8'd0;

endmodule
