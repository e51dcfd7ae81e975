module pic_beat_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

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
  output logic [255:0]      push_data,

  output logic              idle
);

  // first level, lanes 0 to 3 and lanes 4 to 7
  logic         west_valid;
  logic [34:0]  west_block;
  logic [3:0]   west_strobe;
  logic [255:0] west_data;
  logic         west_taken;
  logic         east_valid;
  logic [34:0]  east_block;
  logic [3:0]   east_strobe;
  logic [255:0] east_data;
  logic         east_taken;

  pic_beat_merge u_west (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .full_valid (full_valid[3:0]),
    .full_block (full_block[3:0]),
    .full_strobe(full_strobe[3:0]),
    .full_data  (full_data[3:0]),
    .full_taken (full_taken[3:0]),
    .half_valid (west_valid),
    .half_block (west_block),
    .half_strobe(west_strobe),
    .half_data  (west_data),
    .half_taken (west_taken)
  );

  pic_beat_merge u_east (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .full_valid (full_valid[7:4]),
    .full_block (full_block[7:4]),
    .full_strobe(full_strobe[7:4]),
    .full_data  (full_data[7:4]),
    .full_taken (full_taken[7:4]),
    .half_valid (east_valid),
    .half_block (east_block),
    .half_strobe(east_strobe),
    .half_data  (east_data),
    .half_taken (east_taken)
  );

  // second level, round robin between the halves
  logic east_next;
  logic pick_east;

  assign pick_east = east_valid && (east_next || !west_valid);
  assign push_valid = push_ready && (west_valid || east_valid);
  assign west_taken = push_valid && !pick_east;
  assign east_taken = push_valid && pick_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_next <= 1'b0;
    end else if (push_valid) begin
      east_next <= !pick_east;
    end
  end

  assign push_block = pick_east ? east_block : west_block;
  assign push_strobe = pick_east ? east_strobe : west_strobe;
  assign push_data = pick_east ? east_data : west_data;

  assign idle = !west_valid && !east_valid;

  one_half_taken: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(west_taken && east_taken));

  push_only_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push_valid |-> (west_taken && west_valid) || (east_taken && east_valid));

endmodule
