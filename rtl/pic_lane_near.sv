module pic_lane_near (
  input  logic [31:0] value,
  input  logic [31:0] reference,
  output logic        near
);

  // value - reference lies in -128 to +127 when the upper 25 bits of the
  // difference are all equal. Each test of the upper bits against a constant
  // is done without a carry chain, so the match stage never waits on an adder.
  function automatic logic sum_is(input logic [24:0] left, input logic [24:0] right, input logic [24:0] target);
    logic [24:0] carry;
    logic [24:0] ok;
    carry[0] = 1'b0;
    for (int i = 1; i < 25; i++) begin
      carry[i] = (left[i-1] & right[i-1]) | ((left[i-1] ^ right[i-1]) & !target[i-1]);
    end
    ok = ~(left ^ right ^ target ^ carry);
    return &ok;
  endfunction

  logic [24:0] upper;
  logic [24:0] inverted;
  logic        borrow;
  logic        same;
  logic        above;
  logic        below;

  assign upper = value[31:7];
  assign inverted = ~reference[31:7];
  assign borrow = value[6:0] < reference[6:0];

  // upper - reference upper = upper + inverted + 1
  assign same = sum_is(upper, inverted, {25{1'b1}});
  assign above = sum_is(upper, inverted, 25'd0);
  assign below = sum_is(upper, inverted, {{24{1'b1}}, 1'b0});

  assign near = same || (borrow ? above : below);

endmodule
