package pic_tb_sensor_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // set by the bench, read by the sensor model
  bit droop_request = 1'b0;
  logic [9:0] temp_value = 10'd0;
  int unsigned temp_requests = 0;

  // written by the sensor model
  realtime alert_rise_time = 0.0;
  realtime alert_fall_time = 0.0;
  int unsigned alert_rises = 0;
  int unsigned temp_sent = 0;

endpackage
