module pic_lane_pack (
  input  logic [63:0]      partial,
  input  logic [5:0]       fill,
  input  logic             code_entry,
  input  logic             flush_entry,
  input  logic [2:0]       hit,
  input  logic [2:0]       near,
  input  logic [2:0][3:0]  position,
  input  logic [2:0][7:0]  delta,
  input  logic [2:0][31:0] index,
  output logic [63:0]      partial_next,
  output logic [5:0]       fill_next,
  output logic [1:0]       word_count,
  output logic [1:0][63:0] word
);

  // codes of the three indices
  logic [2:0][33:0] code;
  logic [2:0][5:0]  length;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (hit[i]) begin
        code[i] = {28'd0, position[i], 2'd0};
        length[i] = 6'd6;
      end else if (near[i]) begin
        code[i] = {24'd0, delta[i], 2'd1};
        length[i] = 6'd10;
      end else begin
        code[i] = {index[i], 2'd2};
        length[i] = 6'd34;
      end
    end
  end

  // codes joined LSB first
  logic [101:0] joined_1;
  logic [101:0] joined_2;
  logic [101:0] joined;
  logic [6:0]   total;

  always_comb begin
    if (hit[0]) begin
      joined_1 = {62'd0, code[1], code[0][5:0]};
    end else if (near[0]) begin
      joined_1 = {58'd0, code[1], code[0][9:0]};
    end else begin
      joined_1 = {34'd0, code[1], code[0]};
    end
  end

  always_comb begin
    case (length[0] + length[1])
      6'd12: joined_2 = {56'd0, code[2], 12'd0};
      6'd16: joined_2 = {52'd0, code[2], 16'd0};
      6'd20: joined_2 = {48'd0, code[2], 20'd0};
      6'd40: joined_2 = {28'd0, code[2], 40'd0};
      6'd44: joined_2 = {24'd0, code[2], 44'd0};
      default: joined_2 = {code[2], 68'd0};
    endcase
  end

  // the end-of-list code of a flush goes through the same shifter
  always_comb begin
    if (code_entry) begin
      joined = joined_1 | joined_2;
      total = 7'(length[0]) + 7'(length[1]) + 7'(length[2]);
    end else begin
      joined = 102'd3;
      total = 7'd2;
    end
  end

  // placement at the fill
  logic [191:0] placed;
  logic [7:0]   sum;

  assign placed = {128'd0, partial} | ({90'd0, joined} << {fill[5:1], 1'b0});
  assign sum = {2'd0, fill} + {1'b0, total};

  assign word[0] = placed[63:0];
  assign word[1] = placed[127:64];

  always_comb begin
    if (flush_entry) begin
      partial_next = 64'd0;
      fill_next = 6'd0;
      word_count = 2'd1;
    end else if (!code_entry) begin
      partial_next = 64'd0;
      fill_next = 6'd0;
      word_count = 2'd0;
    end else begin
      fill_next = sum[5:0];
      word_count = sum[7:6];
      case (sum[7:6])
        2'd0: partial_next = placed[63:0];
        2'd1: partial_next = placed[127:64];
        default: partial_next = placed[191:128];
      endcase
    end
  end

endmodule
