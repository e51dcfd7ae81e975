// Simulation aid for checks behind a registered reset: high once the reset has been seen low.
// Under a random start a registered reset holds an arbitrary value for the first edges, before
// the reset pin has reached it, while the state that it guards is still random (top gate-level
// simulation, from random starts and all ones). The output feeds only assertions, so synthesis
// removes this module.
module pic_reset_seen (
  input  logic clk,
  input  logic reset_n,
  output logic seen
);

  logic seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n === 1'b0) begin
      seen_q <= 1'b1;
    end
  end

  assign seen = seen_q;

endmodule
