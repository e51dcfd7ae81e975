module pic_stall_stage (
  input  logic core_clk,
  input  logic rst_n,
  input  logic hold_request,
  input  logic stall_source,
  output logic hold_captured,
  output logic stall,
  output logic freeze
);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_captured <= 1'b0;
      stall <= 1'b0;
      freeze <= 1'b0;
    end else begin
      hold_captured <= hold_request;
      stall <= stall_source;
      freeze <= stall;
    end
  end

endmodule
