module pic_cdc_command (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        send,
  input  logic        send_flush,
  input  logic [30:0] send_list_base,
  input  logic [30:0] send_pool_base,
  input  logic [23:0] send_pool_chunks,
  output logic        busy,
  output logic        refused_seen,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        pending,
  output logic        flush,
  output logic [30:0] list_base,
  output logic [30:0] pool_base,
  output logic [23:0] pool_chunks,
  input  logic        take,
  input  logic        take_refused
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic acknowledge_last;
  logic refused;

  // hclk end

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= ~request;
    end
  end

  // the held command has no reset, so a reset of the hclk side never changes it under a pending take
  always_ff @(posedge hclk) begin
    if (send) begin
      flush <= send_flush;
      list_base <= send_list_base;
      pool_base <= send_pool_base;
      pool_chunks <= send_pool_chunks;
    end
  end

  pic_sync #(
    .STAGES     (3),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk  (hclk),
    .rst_n(hclk_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // the verdict is read in the cycle that the acknowledge is seen, and busy clears at the end of it
  // so that REFUSED is set by the same edge
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      acknowledge_last <= 1'b0;
    end else begin
      acknowledge_last <= acknowledge_seen;
    end
  end

  assign busy = request ^ acknowledge_last;
  assign refused_seen = (acknowledge_seen ^ acknowledge_last) & refused;

  // core end
  pic_sync #(
    .STAGES     (3),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= request_seen;
    end
  end

  // the verdict is written with the acknowledge and has no reset, like the held command, so that a
  // core reset never changes it while the hclk side reads it
  always_ff @(posedge core_clk) begin
    if (take) begin
      refused <= take_refused;
    end
  end

  assign pending = request_seen ^ acknowledge;

  // checks
  send_only_when_free: assert property (@(posedge hclk) disable iff (hclk_rst_n !== 1'b1) send |-> !busy);
  take_only_when_pending: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) take |-> pending);

endmodule
