module pic_lane #(
  parameter int BIN_BITS = 7
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       stall,
  input  logic                       scan_en,
  input  logic                       entry_valid,
  input  logic [1:0]                 entry_kind,
  input  logic [BIN_BITS-1:0]        entry_bin,
  input  logic [95:0]                entry_index,
  output logic [1:0]                 push_count,
  output logic [1:0][BIN_BITS+64:0]  push_data
);

  localparam int BANKS = 1 << (BIN_BITS - 7);
  localparam int MACROS = 10;

  // bin state fields
  localparam int LAST_LOW = 512;
  localparam int COUNT_LOW = 544;
  localparam int FILL_LOW = 549;
  localparam int PARTIAL_LOW = 555;
  localparam int MATCH_BITS = 549;
  localparam int STATE_BITS = 619;

  logic lane_clock;
  logic advance;

  assign advance = !stall;

  pic_clkgate u_clock_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (lane_clock)
  );

  // entry register
  logic                entry_valid_q;
  logic [1:0]          entry_kind_q;
  logic [BIN_BITS-1:0] entry_bin_q;
  logic [95:0]         entry_index_q;

  always_ff @(posedge lane_clock) begin
    if (!reset_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    entry_kind_q <= entry_kind;
    entry_bin_q <= entry_bin;
    entry_index_q <= entry_index;
  end

  // read issued
  logic                read_valid;
  logic [1:0]          read_kind;
  logic [BIN_BITS-1:0] read_bin;
  logic [2:0][31:0]    read_index;

  always_ff @(posedge lane_clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= entry_valid_q;
    end
  end

  always_ff @(posedge lane_clock) begin
    read_kind <= entry_kind_q;
    read_bin <= entry_bin_q;
    read_index <= entry_index_q;
  end

  // index-to-index terms, which do not depend on the bin state
  logic [7:0]  difference_1;
  logic [7:0]  difference_2;
  logic        read_equal_1_0;
  logic        read_equal_2_0;
  logic        read_equal_2_1;
  logic        read_near_1;
  logic        read_near_2;

  assign read_equal_1_0 = read_index[1] == read_index[0];
  assign read_equal_2_0 = read_index[2] == read_index[0];
  assign read_equal_2_1 = read_index[2] == read_index[1];
  assign difference_1 = read_index[1][7:0] - read_index[0][7:0];
  assign difference_2 = read_index[2][7:0] - read_index[1][7:0];

  pic_lane_near u_near_1 (
    .value     (read_index[1]),
    .reference (read_index[0]),
    .near      (read_near_1)
  );

  pic_lane_near u_near_2 (
    .value     (read_index[2]),
    .reference (read_index[1]),
    .near      (read_near_2)
  );

  // bin-state macros
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][639:0] bank_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STATE_BITS-1:0]   memory_data;
  logic [639:0]            macro_data;
  logic [STATE_BITS-1:0]   write_state;
  logic                    write_valid;
  logic [BIN_BITS-1:0]     write_bin;

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_read[bank] = entry_valid_q && advance && (32'(entry_bin_q) >> 7 == bank);
    assign bank_write[bank] = write_valid && advance && (32'(write_bin) >> 7 == bank);

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
      pic_sram_2p_128x64 u_sram (
        .clk           (clk),
        .read_enable   (bank_read[bank]),
        .read_address  (entry_bin_q[6:0]),
        .read_data     (bank_data[bank][64*macro +: 64]),
        .write_enable  (bank_write[bank]),
        .write_address (write_bin[6:0]),
        .write_data    (macro_data[64*macro +: 64])
      );
    end
  end

  // 21 spare bits sit between the fill and the partial word in the ninth macro
  assign macro_data = {write_state[STATE_BITS-1:PARTIAL_LOW], 21'd0, write_state[PARTIAL_LOW-1:0]};

  always_comb begin
    memory_data = {bank_data[0][639:576], bank_data[0][PARTIAL_LOW-1:0]};
    for (int bank = 1; bank < BANKS; bank++) begin
      if (32'(read_bin) >> 7 == bank) begin
        memory_data = {bank_data[bank][639:576], bank_data[bank][PARTIAL_LOW-1:0]};
      end
    end
  end

  // read data register, forwarded from every older entry of the same bin
  logic                      match_valid;
  logic [1:0]                match_kind;
  logic [BIN_BITS-1:0]       match_bin;
  logic [2:0][31:0]          match_index;
  logic [STATE_BITS-1:0]     match_state;
  logic                      match_repeat;
  logic                      match_equal_1_0;
  logic                      match_equal_2_0;
  logic                      match_equal_2_1;
  logic                      match_near_1;
  logic                      match_near_2;
  logic [7:0]                match_delta_1;
  logic [7:0]                match_delta_2;

  logic                      pack_valid;
  logic [1:0]                pack_kind;
  logic [BIN_BITS-1:0]       pack_bin;
  logic [MATCH_BITS-1:0]     pack_window;
  logic [63:0]               pack_partial;
  logic [5:0]                pack_fill;

  logic [STATE_BITS-1:0]     written_state;
  logic                      written_valid;
  logic [BIN_BITS-1:0]       written_bin;

  logic                      from_pack;
  logic                      from_write;
  logic                      from_written;
  logic [MATCH_BITS-1:0]     read_window;
  logic [69:0]               read_partial;

  assign from_pack = pack_valid && pack_bin == read_bin;
  assign from_write = write_valid && write_bin == read_bin;
  assign from_written = written_valid && written_bin == read_bin;

  always_comb begin
    if (from_pack) begin
      read_window = pack_window;
    end else if (from_write) begin
      read_window = write_state[MATCH_BITS-1:0];
    end else if (from_written) begin
      read_window = written_state[MATCH_BITS-1:0];
    end else begin
      read_window = memory_data[MATCH_BITS-1:0];
    end
  end

  // partial word and fill of the entry now in the pack stage come later
  always_comb begin
    if (from_write) begin
      read_partial = {write_state[PARTIAL_LOW +: 64], write_state[FILL_LOW +: 6]};
    end else if (from_written) begin
      read_partial = {written_state[PARTIAL_LOW +: 64], written_state[FILL_LOW +: 6]};
    end else begin
      read_partial = {memory_data[PARTIAL_LOW +: 64], memory_data[FILL_LOW +: 6]};
    end
  end

  always_ff @(posedge lane_clock) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
      match_repeat <= 1'b0;
    end else begin
      match_valid <= read_valid;
      match_repeat <= read_valid && match_valid && read_bin == match_bin;
    end
  end

  always_ff @(posedge lane_clock) begin
    match_kind <= read_kind;
    match_bin <= read_bin;
    match_index <= read_index;
    match_state <= {read_partial, read_window};
    match_equal_1_0 <= read_equal_1_0;
    match_equal_2_0 <= read_equal_2_0;
    match_equal_2_1 <= read_equal_2_1;
    match_near_1 <= read_near_1;
    match_near_2 <= read_near_2;
    match_delta_1 <= difference_1;
    match_delta_2 <= difference_2;
  end

  // match stage, a one-cycle loop through the pack stage register
  logic [15:0][31:0]     window_next;
  logic [4:0]            count_next;
  logic [31:0]           last_next;
  logic [2:0]            match_hit;
  logic [2:0]            match_near;
  logic [2:0][3:0]       match_position;
  logic [7:0]            match_delta_0;

  pic_lane_match u_match (
    .repeat_bin    (match_repeat),
    .stored_window (match_state[511:0]),
    .stored_count  (match_state[COUNT_LOW +: 5]),
    .stored_last   (match_state[LAST_LOW +: 32]),
    .result_window (pack_window[511:0]),
    .result_count  (pack_window[COUNT_LOW +: 5]),
    .result_last   (pack_window[LAST_LOW +: 32]),
    .index         (match_index),
    .code_entry    (match_kind == 2'd0),
    .equal_1_0     (match_equal_1_0),
    .equal_2_0     (match_equal_2_0),
    .equal_2_1     (match_equal_2_1),
    .near_1        (match_near_1),
    .near_2        (match_near_2),
    .window_next   (window_next),
    .count_next    (count_next),
    .last_next     (last_next),
    .hit           (match_hit),
    .near          (match_near),
    .position      (match_position),
    .delta_0       (match_delta_0)
  );

  // match result register
  logic [2:0][31:0] pack_index;
  logic             pack_repeat;
  logic [2:0]       pack_hit;
  logic [2:0]       pack_near;
  logic [2:0][3:0]  pack_position;
  logic [2:0][7:0]  pack_delta;
  logic             late_write;

  assign late_write = write_valid && write_bin == match_bin;

  always_ff @(posedge lane_clock) begin
    if (!reset_n) begin
      pack_valid <= 1'b0;
      pack_repeat <= 1'b0;
    end else begin
      pack_valid <= match_valid;
      pack_repeat <= match_repeat;
    end
  end

  always_ff @(posedge lane_clock) begin
    pack_kind <= match_kind;
    pack_bin <= match_bin;
    pack_index <= match_index;
    pack_window <= {count_next, last_next, window_next};
    pack_hit <= match_hit;
    pack_near <= match_near;
    pack_position <= match_position;
    pack_delta <= {match_delta_2, match_delta_1, match_delta_0};
    if (late_write) begin
      pack_partial <= write_state[PARTIAL_LOW +: 64];
      pack_fill <= write_state[FILL_LOW +: 6];
    end else begin
      pack_partial <= match_state[PARTIAL_LOW +: 64];
      pack_fill <= match_state[FILL_LOW +: 6];
    end
  end

  // pack stage, a one-cycle loop through the write-back register
  logic [63:0]      source_partial;
  logic [5:0]       source_fill;
  logic [63:0]      partial_next;
  logic [5:0]       fill_next;
  logic [1:0]       word_count;
  logic [1:0][63:0] word;

  assign source_partial = pack_repeat ? write_state[PARTIAL_LOW +: 64] : pack_partial;
  assign source_fill = pack_repeat ? write_state[FILL_LOW +: 6] : pack_fill;

  pic_lane_pack u_pack (
    .partial      (source_partial),
    .fill         (source_fill),
    .code_entry   (pack_kind == 2'd0),
    .flush_entry  (pack_kind == 2'd1),
    .hit          (pack_hit),
    .near         (pack_near),
    .position     (pack_position),
    .delta        (pack_delta),
    .index        (pack_index),
    .partial_next (partial_next),
    .fill_next    (fill_next),
    .word_count   (word_count),
    .word         (word)
  );

  // write-back register
  logic [1:0]       write_count;
  logic             write_last;
  logic [1:0][63:0] write_word;

  always_ff @(posedge lane_clock) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_count <= 2'd0;
    end else begin
      write_valid <= pack_valid;
      write_count <= pack_valid ? word_count : 2'd0;
    end
  end

  always_ff @(posedge lane_clock) begin
    write_bin <= pack_bin;
    write_last <= pack_kind == 2'd1;
    write_word <= word;
    write_state <= {partial_next, fill_next, pack_window};
  end

  // entry written at the last edge, still unseen by the entry now reading
  always_ff @(posedge lane_clock) begin
    if (!reset_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    written_bin <= write_bin;
    written_state <= write_state;
  end

  // words to the FIFO, pushed once on the edge that retires them
  assign push_count = advance ? write_count : 2'd0;
  assign push_data[0] = {write_last, write_bin, write_word[0]};
  assign push_data[1] = {write_last, write_bin, write_word[1]};

  // the checks below wait until the registered reset has been seen low once
  logic reset_seen;

  pic_reset_seen u_reset_seen (
    .clk     (clk),
    .reset_n (reset_n),
    .seen    (reset_seen)
  );

  no_push_while_stalled: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    stall |-> push_count == 2'd0);

  no_access_while_stalled: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    stall |-> bank_read == '0 && bank_write == '0);

endmodule
