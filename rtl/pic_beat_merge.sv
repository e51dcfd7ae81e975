module pic_beat_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // full beats of four slices
  input  logic [3:0]        full_valid,
  input  logic [3:0][34:0]  full_block,
  input  logic [3:0][3:0]   full_strobe,
  input  logic [3:0][255:0] full_data,
  output logic [3:0]        full_taken,

  // half register to the second level
  output logic              half_valid,
  output logic [34:0]       half_block,
  output logic [3:0]        half_strobe,
  output logic [255:0]      half_data,
  input  logic              half_taken
);

  // a slice clears its full beat one cycle after the grant, so the lane granted
  // last cycle is masked
  logic [3:0] eligible;
  logic [3:0] candidates;
  logic [3:0] priority_mask;
  logic [3:0] request_high;
  logic [3:0] pick;
  logic [1:0] pointer;
  logic       load;

  assign eligible = full_valid & ~full_taken;
  assign priority_mask = 4'hf << pointer;
  assign request_high = eligible & priority_mask;
  assign candidates = (request_high != '0) ? request_high : eligible;
  assign pick = candidates & (~candidates + 4'd1);

  // the register reloads in the cycle that the second level takes it
  assign load = (!half_valid || half_taken) && (eligible != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_taken <= '0;
      pointer <= '0;
      half_valid <= 1'b0;
    end else begin
      full_taken <= load ? pick : 4'd0;
      if (load) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (pick[lane]) begin
            pointer <= 2'(lane + 1);
          end
        end
      end
      if (load) begin
        half_valid <= 1'b1;
      end else if (half_taken) begin
        half_valid <= 1'b0;
      end
    end
  end

  // beat select
  logic [34:0]  select_block;
  logic [3:0]   select_strobe;
  logic [255:0] select_data;

  always_comb begin
    select_block = '0;
    select_strobe = '0;
    select_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      select_block = select_block | (full_block[lane] & {35{pick[lane]}});
      select_strobe = select_strobe | (full_strobe[lane] & {4{pick[lane]}});
      select_data = select_data | (full_data[lane] & {256{pick[lane]}});
    end
  end

  // half register
  logic half_clock;

  pic_clkgate u_half_gate (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (half_clock)
  );

  always_ff @(posedge half_clock) begin
    half_block <= select_block;
    half_strobe <= select_strobe;
    half_data <= select_data;
  end

  one_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(full_taken));

  grant_only_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    load |-> (pick & full_valid) != '0);

  taken_only_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    half_taken |-> half_valid);

endmodule
