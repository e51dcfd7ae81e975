module td_sensor (
  input  logic       clk,
  input  logic       en,
  output logic       droop_alert,
  output logic [9:0] temp_code,
  output logic       temp_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  import pic_tb_sensor_pkg::*;

  initial begin
    droop_alert = 1'b0;
    temp_code = 10'd0;
    temp_valid = 1'b0;
  end

  // outputs change just after the rising edge, as from the macro's clock-to-output arc
  always @(posedge clk) begin
    if (en && droop_request && !droop_alert) begin
      alert_rise_time = $realtime;
      alert_rises++;
    end
    if (droop_alert && !(en && droop_request)) begin
      alert_fall_time = $realtime;
    end
    droop_alert <= en && droop_request;

    temp_valid <= 1'b0;
    if (en && temp_sent != temp_requests) begin
      temp_code <= temp_value;
      temp_valid <= 1'b1;
      temp_sent++;
    end
  end

endmodule
