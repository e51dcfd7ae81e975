module pic_alloc_slice #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [30:0] list_base,
  output logic        init_done,

  // words from the lane
  output logic        word_ready,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [6:0]  word_bin,
  input  logic        word_last,

  // pool chunks
  output logic        chunk_request,
  input  logic        chunk_grant,
  input  logic        chunk_null,
  input  logic [30:0] chunk_address,

  // placed words
  output logic        place_valid,
  output logic [34:0] place_block,
  output logic [1:0]  place_position,
  output logic [63:0] place_data,
  output logic        place_link,
  output logic        place_link_null,
  output logic [30:0] place_link_chunk,
  input  logic        place_accept,

  output logic        last_placed,
  output logic        idle
);

  // tile state word: chunk [38:8], word offset [7:2], overflowed [1], used [0]
  localparam int STATE_BITS = 39;

  // clear walk after reset
  logic [6:0] init_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_address <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_done <= 1'b1;
      end
    end
  end

  // word buffer
  logic        head_valid;
  logic [63:0] head_data;
  logic [6:0]  head_bin;
  logic        head_last;
  logic        head_take;
  logic        buffer_empty;
  logic        advance;

  pic_word_buffer u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (init_done),
    .word_ready(word_ready),
    .word_valid(word_valid),
    .word_data (word_data),
    .word_bin  (word_bin),
    .word_last (word_last),
    .head_valid(head_valid),
    .head_data (head_data),
    .head_bin  (head_bin),
    .head_last (head_last),
    .head_take (head_take),
    .empty     (buffer_empty)
  );

  assign head_take = head_valid && advance && init_done;

  // tile state memory
  logic                  write_enable;
  logic [6:0]            write_address;
  logic [STATE_BITS-1:0] write_state;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  result_valid;
  logic [6:0]            result_bin;
  logic [STATE_BITS-1:0] result_state;

  assign write_enable = !init_done || result_valid;
  assign write_address = init_done ? result_bin : init_address;
  assign write_state = init_done ? result_state : '0;

  pic_sram_2p_128x64 u_tile_state (
    .clk          (clk),
    .read_enable  (head_take),
    .read_address (head_bin),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   ({{(64-STATE_BITS){1'b0}}, write_state})
  );

  // read stage
  logic        read_valid;
  logic [6:0]  read_bin;
  logic [63:0] read_word;
  logic        read_last;
  logic [9:0]  read_tile;
  logic [30:0] read_first_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_bin <= head_bin;
      read_word <= head_data;
      read_last <= head_last;
    end
  end

  // list_base is stable during a frame, so a local copy keeps its long route out
  // of the adder path
  logic [30:0] list_base_held;

  always_ff @(posedge clk) begin
    list_base_held <= list_base;
  end

  // tile t = 32 y + x from the lane and bin
  assign read_tile = {read_bin[6:3], 1'(LANE >> 2), read_bin[2:0], 2'(LANE)};
  assign read_first_chunk = list_base_held + {21'd0, read_tile};

  // update stage
  logic                  update_valid;
  logic [6:0]            update_bin;
  logic [63:0]           update_word;
  logic                  update_last;
  logic [30:0]           update_first_chunk;
  logic [STATE_BITS-1:0] update_memory_state;
  logic                  forward_result;
  logic                  forward_older;
  logic                  forward_oldest;

  logic                  older_valid;
  logic [6:0]            older_bin;
  logic [STATE_BITS-1:0] older_state;
  logic [STATE_BITS-1:0] oldest_state;
  logic                  result_at_link;
  logic                  older_at_link;
  logic                  oldest_at_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (advance) begin
      update_valid <= read_valid;
    end
  end

  // forwarding selects are taken one stage early against the states that will be
  // in flight when this word reaches the update stage
  always_ff @(posedge clk) begin
    if (advance) begin
      update_bin <= read_bin;
      update_word <= read_word;
      update_last <= read_last;
      update_first_chunk <= read_first_chunk;
      update_memory_state <= read_data[STATE_BITS-1:0];
      forward_result <= update_valid && (update_bin == read_bin);
      forward_older <= result_valid && (result_bin == read_bin);
      forward_oldest <= older_valid && (older_bin == read_bin);
    end
  end

  // current tile state
  logic [STATE_BITS-1:0] state;
  logic                  used;
  logic                  overflowed;
  logic [5:0]            offset;
  logic [30:0]           chunk;
  logic                  discard;
  logic                  need_chunk;
  logic                  wait_grant;

  always_comb begin
    if (forward_result) begin
      state = result_state;
    end else if (forward_older) begin
      state = older_state;
    end else if (forward_oldest) begin
      state = oldest_state;
    end else begin
      state = update_memory_state;
    end
  end

  assign used = state[0];
  assign overflowed = used && state[1];
  assign offset = used ? state[7:2] : 6'd0;
  assign chunk = used ? state[38:8] : update_first_chunk;
  assign discard = overflowed;

  // eager allocation at data word 62
  logic        grant_held;
  logic        grant_null;
  logic [30:0] grant_chunk;
  logic        request_pending;

  // the stall decision uses a flag per state in flight, so that it waits for a
  // one-bit select instead of the full state multiplexer
  logic memory_at_link;
  logic at_link;

  assign memory_at_link = update_memory_state[0] && !update_memory_state[1] && (update_memory_state[7:2] == 6'd62);

  always_comb begin
    if (forward_result) begin
      at_link = result_at_link;
    end else if (forward_older) begin
      at_link = older_at_link;
    end else if (forward_oldest) begin
      at_link = oldest_at_link;
    end else begin
      at_link = memory_at_link;
    end
  end

  assign need_chunk = update_valid && at_link;
  assign wait_grant = need_chunk && !grant_held;
  assign advance = !wait_grant && !(place_valid && !place_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_request <= 1'b0;
      request_pending <= 1'b0;
      grant_held <= 1'b0;
    end else begin
      chunk_request <= wait_grant && !request_pending;
      if (wait_grant && !request_pending) begin
        request_pending <= 1'b1;
      end else if (chunk_grant) begin
        request_pending <= 1'b0;
      end
      if (chunk_grant) begin
        grant_held <= 1'b1;
      end else if (advance && need_chunk) begin
        grant_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_grant) begin
      grant_null <= chunk_null;
      grant_chunk <= chunk_address;
    end
  end

  // next tile state
  logic [STATE_BITS-1:0] next_state;

  always_comb begin
    if (update_last) begin
      next_state = '0;
    end else if (discard) begin
      next_state = state;
    end else if (need_chunk && grant_null) begin
      next_state = {chunk, offset, 2'b11};
    end else if (need_chunk) begin
      next_state = {grant_chunk, 6'd0, 2'b01};
    end else begin
      next_state = {chunk, offset + 6'd1, 2'b01};
    end
  end

  // states in flight to the memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      older_valid <= 1'b0;
    end else if (advance) begin
      result_valid <= update_valid;
      older_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      result_bin <= update_bin;
      result_state <= next_state;
      result_at_link <= !update_last && !discard && !need_chunk && (offset == 6'd61);
      older_bin <= result_bin;
      older_state <= result_state;
      older_at_link <= result_at_link;
      oldest_state <= older_state;
      oldest_at_link <= older_at_link;
    end
  end

  // placed word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      last_placed <= 1'b0;
    end else begin
      if (advance) begin
        place_valid <= update_valid && !discard;
      end else if (place_accept) begin
        place_valid <= 1'b0;
      end
      last_placed <= advance && update_valid && update_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      place_block <= {chunk, offset[5:2]};
      place_position <= offset[1:0];
      place_data <= update_word;
      place_link <= need_chunk;
      place_link_null <= grant_null;
      place_link_chunk <= grant_chunk;
    end
  end

  assign idle = buffer_empty && !read_valid && !update_valid && !place_valid;

  link_flag_matches_state: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    update_valid |-> at_link == (!discard && (offset == 6'd62)));

  grant_only_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    chunk_grant |-> request_pending);

endmodule
