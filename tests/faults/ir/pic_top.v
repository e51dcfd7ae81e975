module pic_top (core_clk);
  input core_clk;
  td_sensor u_sensor (.clk(core_clk));
  BUFx2_ASAP7_75t_R buffer (.A(core_clk));
endmodule
