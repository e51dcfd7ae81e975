module pic_beat_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         drain,

  // placed words
  input  logic         place_valid,
  input  logic [34:0]  place_block,
  input  logic [1:0]   place_position,
  input  logic [63:0]  place_data,
  input  logic         place_link,
  input  logic         place_link_null,
  input  logic [30:0]  place_link_chunk,
  output logic         place_accept,

  // full beat to the arbiter
  output logic         full_valid,
  output logic [34:0]  full_block,
  output logic [3:0]   full_strobe,
  output logic [255:0] full_data,
  input  logic         full_taken,

  output logic         idle
);

  logic [63:0] link_word;
  logic [3:0]  item_strobe;
  logic [63:0] item_word [4];

  assign link_word = place_link_null ? {64{1'b1}} : {24'd0, place_link_chunk, 9'd0};
  assign item_strobe = (4'b0001 << place_position) | (place_link ? 4'b1000 : 4'b0000);

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      item_word[position] = place_data;
    end
    if (place_link) begin
      item_word[3] = link_word;
    end
  end

  // open beat
  logic        open_valid;
  logic [34:0] open_block;
  logic [3:0]  open_strobe;
  logic [63:0] open_word [4];
  logic        take;
  logic        same_block;
  logic [3:0]  merged_strobe;
  logic        complete;
  logic        drain_close;
  logic        full_load;

  assign place_accept = !full_valid;
  assign take = place_valid && !full_valid;
  assign same_block = open_valid && (open_block == place_block);
  assign merged_strobe = open_strobe | item_strobe;
  assign complete = same_block && (merged_strobe == 4'b1111);
  assign drain_close = drain && !take && open_valid && !full_valid;
  assign full_load = (take && open_valid && (!same_block || complete)) || drain_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (take) begin
      open_valid <= !complete;
    end else if (drain_close) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !same_block) begin
      open_block <= place_block;
      open_strobe <= item_strobe;
    end else if (take) begin
      open_strobe <= merged_strobe;
    end
  end

  for (genvar position = 0; position < 4; position++) begin : g_open_word
    logic        word_clock;
    logic [63:0] value;

    pic_clkgate u_gate (
      .clk    (clk),
      .enable (take && item_strobe[position]),
      .scan_en(scan_en),
      .gclk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= item_word[position];
    end

    assign open_word[position] = value;
  end

  // full beat
  logic full_clock;

  pic_clkgate u_full_gate (
    .clk    (clk),
    .enable (full_load),
    .scan_en(scan_en),
    .gclk   (full_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_valid <= 1'b0;
    end else if (full_load) begin
      full_valid <= 1'b1;
    end else if (full_taken) begin
      full_valid <= 1'b0;
    end
  end

  always_ff @(posedge full_clock) begin
    full_block <= open_block;
    full_strobe <= complete ? 4'b1111 : open_strobe;
    for (int position = 0; position < 4; position++) begin
      if (complete && item_strobe[position]) begin
        full_data[position*64 +: 64] <= item_word[position];
      end else begin
        full_data[position*64 +: 64] <= open_word[position];
      end
    end
  end

  assign idle = !open_valid && !full_valid;

  full_not_overwritten: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    full_load |-> !full_valid);

  taken_only_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    full_taken |-> full_valid);

  // words of one tile reach a block in increasing position
  block_words_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take && same_block |-> open_strobe < (4'b0001 << place_position));

endmodule
