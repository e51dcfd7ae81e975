module pic_cdc_temperature (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       code_valid,
  input  logic [9:0] code,
  input  logic       hclk,
  input  logic       hclk_rst_n,
  output logic       update,
  output logic [9:0] update_code
);

  logic       request;
  logic       request_seen;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       waiting;
  logic [9:0] waiting_code;
  logic       request_free;
  logic       send;

  // core end: the newest code waits while a request is open
  assign request_free = request == acknowledge_seen;
  assign send = waiting & request_free;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      if (code_valid) begin
        waiting <= 1'b1;
      end else if (send) begin
        waiting <= 1'b0;
      end
      if (send) begin
        request <= ~request;
      end
    end
  end

  // codes are data without reset, so the held code stays stable across a core reset
  always_ff @(posedge core_clk) begin
    if (code_valid) begin
      waiting_code <= code;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      update_code <= waiting_code;
    end
  end

  pic_sync #(
    .STAGES     (3),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // hclk end
  pic_sync #(
    .STAGES     (3),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk  (hclk),
    .rst_n(hclk_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  assign update = request_seen ^ acknowledge;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // checks
  request_only_when_free: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) send |-> (request == acknowledge_seen));
  code_held_while_open: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) (request != acknowledge_seen) |=> $stable(update_code));

endmodule
