module pic_sensor_if (
  input  logic       core_clk,
  input  logic       rst_n,
  output logic       sensor_enable,
  input  logic       droop_alert,
  input  logic [9:0] temp_code,
  input  logic       temp_valid,
  output logic       droop,
  output logic       code_valid,
  output logic [9:0] code
);

  // edge 1 of the droop stall, placed beside the sensor
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sensor_enable <= 1'b0;
      droop <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      sensor_enable <= 1'b1;
      droop <= droop_alert;
      code_valid <= temp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      code <= 10'd0;
    end else if (temp_valid) begin
      code <= temp_code;
    end
  end

endmodule
