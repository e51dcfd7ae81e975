module pic_beat_arbiter (
  input  logic              clk,
  input  logic              rst_n,

  // full beats of the slices
  input  logic [7:0]        full_valid,
  input  logic [7:0][34:0]  full_block,
  input  logic [7:0][3:0]   full_strobe,
  input  logic [7:0][255:0] full_data,
  output logic [7:0]        full_taken,

  // queue push
  input  logic              push_ready,
  output logic              push_valid,
  output logic [34:0]       push_block,
  output logic [3:0]        push_strobe,
  output logic [255:0]      push_data
);

  // a slice clears its full beat one cycle after the grant, so the lane granted
  // last cycle is masked
  logic [7:0] eligible;
  logic [7:0] candidates;
  logic [7:0] priority_mask;
  logic [7:0] request_high;
  logic [7:0] pick;
  logic [2:0] pointer;

  assign eligible = full_valid & ~full_taken;
  assign priority_mask = 8'hff << pointer;
  assign request_high = eligible & priority_mask;
  assign candidates = (request_high != '0) ? request_high : eligible;
  assign pick = candidates & (~candidates + 8'd1);
  assign push_valid = push_ready && (eligible != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_taken <= '0;
      pointer <= '0;
    end else begin
      full_taken <= push_valid ? pick : 8'd0;
      if (push_valid) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (pick[lane]) begin
            pointer <= 3'(lane + 1);
          end
        end
      end
    end
  end

  // beat select
  always_comb begin
    push_block = '0;
    push_strobe = '0;
    push_data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      push_block = push_block | (full_block[lane] & {35{pick[lane]}});
      push_strobe = push_strobe | (full_strobe[lane] & {4{pick[lane]}});
      push_data = push_data | (full_data[lane] & {256{pick[lane]}});
    end
  end

  one_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(full_taken));

  grant_only_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push_valid |-> (pick & full_valid) != '0);

endmodule
