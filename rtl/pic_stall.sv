module pic_stall (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       droop,
  input  logic [3:0] hold_request,
  output logic [3:0] partition_stall,
  output logic [3:0] dispatch_freeze,
  output logic       walker_freeze
);

  // under each partition
  logic [3:0] hold_captured;
  logic       stall_source;

  for (genvar part = 0; part < 4; part++) begin : g_part
    pic_stall_stage u_stage (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .hold_request (hold_request[part]),
      .stall_source (stall_source),
      .hold_captured(hold_captured[part]),
      .stall        (partition_stall[part]),
      .freeze       (dispatch_freeze[part])
    );
  end

  // hold merge beside the sensor, at the depth of the droop capture
  logic hold_any;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_any <= 1'b0;
    end else begin
      hold_any <= |hold_captured;
    end
  end

  assign stall_source = droop | hold_any;

  // beside the walker
  logic walker_stall;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walker_stall <= 1'b0;
      walker_freeze <= 1'b0;
    end else begin
      walker_stall <= stall_source;
      walker_freeze <= walker_stall;
    end
  end

  // checks
  walker_matches_partitions: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) walker_freeze == dispatch_freeze[0]);

endmodule
