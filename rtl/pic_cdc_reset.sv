module pic_cdc_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_rst_pin_n,
  input  logic hclk,
  input  logic hclk_rst_n,
  input  logic hclk_rst_pin_n,
  output logic core_running,
  output logic hclk_running
);

  // each side reads the other reset pin, so assertion and release are both synchronized
  // during its own reset a side takes the other as running, so that an access right after its release is not refused
  pic_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b1)
  ) u_core_seen (
    .clk  (hclk),
    .rst_n(hclk_rst_n),
    .d    (core_rst_pin_n),
    .q    (core_running)
  );

  pic_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b1)
  ) u_hclk_seen (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (hclk_rst_pin_n),
    .q    (hclk_running)
  );

endmodule
