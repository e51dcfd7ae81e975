module pic_cdc_command (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        send,
  input  logic        send_flush,
  input  logic [30:0] send_list_base,
  input  logic [30:0] send_pool_base,
  input  logic [23:0] send_pool_chunks,
  output logic        busy,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        pending,
  output logic        flush,
  output logic [30:0] list_base,
  output logic [30:0] pool_base,
  output logic [23:0] pool_chunks,
  input  logic        take
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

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

  assign busy = request ^ acknowledge_seen;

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

  assign pending = request_seen ^ acknowledge;

  // checks
  send_only_when_free: assert property (@(posedge hclk) disable iff (hclk_rst_n !== 1'b1) send |-> !busy);
  take_only_when_pending: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) take |-> pending);

endmodule
