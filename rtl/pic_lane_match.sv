module pic_lane_match (
  input  logic              repeat_bin,
  input  logic [15:0][31:0] stored_window,
  input  logic [4:0]        stored_count,
  input  logic [31:0]       stored_last,
  input  logic [15:0][31:0] result_window,
  input  logic [4:0]        result_count,
  input  logic [31:0]       result_last,
  input  logic [2:0][31:0]  index,
  input  logic              code_entry,
  input  logic              equal_1_0,
  input  logic              equal_2_0,
  input  logic              equal_2_1,
  input  logic              near_1,
  input  logic              near_2,
  output logic [15:0][31:0] window_next,
  output logic [4:0]        count_next,
  output logic [31:0]       last_next,
  output logic [2:0]        hit,
  output logic [2:0]        near,
  output logic [2:0][3:0]   position,
  output logic [7:0]        delta_0
);

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] result;
    result = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (one_hot[k]) begin
        result = result | 4'(k);
      end
    end
    return result;
  endfunction

  // Both candidate windows are compared and the forwarding select picks among
  // the 48 results, which keeps the 512-bit select ahead of the comparators off
  // the critical path.
  logic [15:0][31:0] window;
  logic [4:0]        count;
  logic [15:0]       occupied;
  logic [15:0]       equal_0;
  logic [15:0]       equal_1;
  logic [15:0]       equal_2;

  assign window = repeat_bin ? result_window : stored_window;
  assign count = repeat_bin ? result_count : stored_count;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      occupied[k] = count > 5'(k);
      if (repeat_bin) begin
        equal_0[k] = index[0] == result_window[k];
        equal_1[k] = index[1] == result_window[k];
        equal_2[k] = index[2] == result_window[k];
      end else begin
        equal_0[k] = index[0] == stored_window[k];
        equal_1[k] = index[1] == stored_window[k];
        equal_2[k] = index[2] == stored_window[k];
      end
    end
  end

  // index 0
  logic [15:0] vector_0;
  logic        hit_0;
  logic        hit_1;
  logic        stored_near_0;
  logic        result_near_0;

  assign vector_0 = equal_0 & occupied;
  assign hit_0 = |vector_0;
  assign position[0] = encode(vector_0);

  pic_lane_near u_stored_near (
    .value     (index[0]),
    .reference (stored_last),
    .near      (stored_near_0)
  );

  pic_lane_near u_result_near (
    .value     (index[0]),
    .reference (result_last),
    .near      (result_near_0)
  );

  assign near[0] = repeat_bin ? result_near_0 : stored_near_0;
  assign delta_0 = index[0][7:0] - (repeat_bin ? result_last[7:0] : stored_last[7:0]);

  // index 1, against the window as left by index 0
  logic [15:0] kept_1;
  logic [15:0] moved_1;
  logic [3:0]  kept_position_1;
  logic [3:0]  moved_position_1;
  logic        kept_hit_1;
  logic        moved_hit_1;

  assign kept_1 = equal_1 & occupied;
  assign moved_1 = {equal_1[14:0] & occupied[14:0], equal_1_0};
  assign kept_hit_1 = |kept_1;
  assign moved_hit_1 = |moved_1;
  assign kept_position_1 = encode(kept_1);
  assign moved_position_1 = encode(moved_1);

  assign hit_1 = hit_0 ? kept_hit_1 : moved_hit_1;
  assign position[1] = hit_0 ? kept_position_1 : moved_position_1;
  assign near[1] = near_1;

  // index 2, against the window as left by indices 0 and 1
  logic [15:0] kept_2;
  logic [15:0] moved_2;
  logic [15:0] twice_2;
  logic        kept_hit_2;
  logic        moved_hit_2;
  logic        twice_hit_2;
  logic [3:0]  kept_position_2;
  logic [3:0]  moved_position_2;
  logic [3:0]  twice_position_2;
  logic        hit_2;
  logic [3:0]  position_2;

  assign kept_2 = equal_2 & occupied;
  assign moved_2 = {equal_2[14:0] & occupied[14:0], 1'b0};
  assign twice_2 = {equal_2[13:0] & occupied[13:0], 2'b00};
  assign kept_hit_2 = |kept_2;
  assign moved_hit_2 = |moved_2;
  assign twice_hit_2 = |twice_2;
  assign kept_position_2 = encode(kept_2);
  assign moved_position_2 = encode(moved_2);
  assign twice_position_2 = encode(twice_2);

  always_comb begin
    case ({hit_0, hit_1})
      2'b11: begin
        hit_2 = kept_hit_2;
        position_2 = kept_position_2;
      end
      2'b10: begin
        hit_2 = moved_hit_2 | equal_2_1;
        position_2 = equal_2_1 ? 4'd0 : moved_position_2;
      end
      2'b01: begin
        hit_2 = moved_hit_2 | equal_2_0;
        position_2 = equal_2_0 ? 4'd0 : moved_position_2;
      end
      default: begin
        hit_2 = twice_hit_2 | equal_2_0 | equal_2_1;
        position_2 = equal_2_1 ? 4'd0 : (equal_2_0 ? 4'd1 : twice_position_2);
      end
    endcase
  end

  assign hit = {hit_2, hit_1, hit_0};
  assign position[2] = position_2;
  assign near[2] = near_2;

  // window update, one insertion a miss
  logic [15:0][31:0] after_0;
  logic [15:0][31:0] after_1;
  logic [15:0][31:0] after_2;
  logic [4:0]        count_plus_1;
  logic [4:0]        count_plus_2;
  logic [4:0]        count_plus_3;
  logic [4:0]        count_after;

  assign after_0 = hit_0 ? window : {window[14:0], index[0]};
  assign after_1 = hit_1 ? after_0 : {after_0[14:0], index[1]};
  assign after_2 = hit_2 ? after_1 : {after_1[14:0], index[2]};

  // count after 0 to 3 insertions, chosen late by the hits
  assign count_plus_1 = count > 5'd15 ? 5'd16 : count + 5'd1;
  assign count_plus_2 = count > 5'd14 ? 5'd16 : count + 5'd2;
  assign count_plus_3 = count > 5'd13 ? 5'd16 : count + 5'd3;

  always_comb begin
    case ({hit_0, hit_1, hit_2})
      3'b111: count_after = count;
      3'b110, 3'b101, 3'b011: count_after = count_plus_1;
      3'b100, 3'b010, 3'b001: count_after = count_plus_2;
      default: count_after = count_plus_3;
    endcase
  end

  // flush and clear leave the first-frame state
  assign window_next = code_entry ? after_2 : '0;
  assign count_next = code_entry ? count_after : 5'd0;
  assign last_next = code_entry ? index[2] : 32'd0;

endmodule
