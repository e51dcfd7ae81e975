module pic_part (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u1 (.A(a), .Y(y));
  always @(a) y = a;
endmodule
