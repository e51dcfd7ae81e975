module pic_writer (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic         scan_en,

  // words from the eight lanes
  output logic [7:0]   word_ready,
  input  logic [7:0]   word_valid,
  input  logic [511:0] word_data,
  input  logic [55:0]  word_bin,
  input  logic [7:0]   word_last,

  // frame control
  input  logic         frame_start,
  input  logic [30:0]  list_base,
  input  logic [30:0]  pool_base,
  input  logic [23:0]  pool_chunks,
  input  logic         flushing,
  output logic         init_done,
  output logic         flush_done,
  output logic         axi_error,
  output logic         pool_overflow,
  output logic [23:0]  pool_used,

  // AXI4 write master
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  logic [7:0]        slice_init_done;
  logic [7:0]        chunk_request;
  logic [7:0]        chunk_grant;
  logic [7:0]        chunk_null;
  logic [7:0][30:0]  chunk_address;
  logic [7:0]        last_placed;
  logic [7:0]        slice_idle;
  logic [7:0]        beat_idle;
  logic [7:0]        full_valid;
  logic [7:0][34:0]  full_block;
  logic [7:0][3:0]   full_strobe;
  logic [7:0][255:0] full_data;
  logic [7:0]        full_taken;
  logic              drain;

  // lane slices
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        place_valid;
    logic [34:0] place_block;
    logic [1:0]  place_position;
    logic [63:0] place_data;
    logic        place_link;
    logic        place_link_null;
    logic [30:0] place_link_chunk;
    logic        place_accept;

    pic_alloc_slice #(
      .LANE(lane)
    ) u_alloc (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .list_base       (list_base),
      .init_done       (slice_init_done[lane]),
      .word_ready      (word_ready[lane]),
      .word_valid      (word_valid[lane]),
      .word_data       (word_data[lane*64 +: 64]),
      .word_bin        (word_bin[lane*7 +: 7]),
      .word_last       (word_last[lane]),
      .chunk_request   (chunk_request[lane]),
      .chunk_grant     (chunk_grant[lane]),
      .chunk_null      (chunk_null[lane]),
      .chunk_address   (chunk_address[lane]),
      .place_valid     (place_valid),
      .place_block     (place_block),
      .place_position  (place_position),
      .place_data      (place_data),
      .place_link      (place_link),
      .place_link_null (place_link_null),
      .place_link_chunk(place_link_chunk),
      .place_accept    (place_accept),
      .last_placed     (last_placed[lane]),
      .idle            (slice_idle[lane])
    );

    pic_beat_slice u_beat (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .drain           (drain),
      .place_valid     (place_valid),
      .place_block     (place_block),
      .place_position  (place_position),
      .place_data      (place_data),
      .place_link      (place_link),
      .place_link_null (place_link_null),
      .place_link_chunk(place_link_chunk),
      .place_accept    (place_accept),
      .full_valid      (full_valid[lane]),
      .full_block      (full_block[lane]),
      .full_strobe     (full_strobe[lane]),
      .full_data       (full_data[lane]),
      .full_taken      (full_taken[lane]),
      .idle            (beat_idle[lane])
    );
  end

  // pool chunks
  pic_chunk_pointer u_pointer (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .pool_base    (pool_base),
    .pool_chunks  (pool_chunks),
    .request      (chunk_request),
    .grant        (chunk_grant),
    .grant_null   (chunk_null),
    .grant_chunk  (chunk_address),
    .pool_used    (pool_used),
    .pool_overflow(pool_overflow)
  );

  // write queue
  logic         push_ready;
  logic         push_valid;
  logic [34:0]  push_block;
  logic [3:0]   push_strobe;
  logic [255:0] push_data;
  logic         head_valid;
  logic [34:0]  head_block;
  logic [3:0]   head_strobe;
  logic [255:0] head_data;
  logic         head_take;
  logic         queue_empty;
  logic         master_idle;
  logic         arbiter_idle;

  pic_beat_arbiter u_arbiter (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .full_valid (full_valid),
    .full_block (full_block),
    .full_strobe(full_strobe),
    .full_data  (full_data),
    .full_taken (full_taken),
    .push_ready (push_ready),
    .push_valid (push_valid),
    .push_block (push_block),
    .push_strobe(push_strobe),
    .push_data  (push_data),
    .idle       (arbiter_idle)
  );

  pic_write_queue u_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_block (push_block),
    .push_strobe(push_strobe),
    .push_data  (push_data),
    .push_ready (push_ready),
    .head_valid (head_valid),
    .head_block (head_block),
    .head_strobe(head_strobe),
    .head_data  (head_data),
    .head_take  (head_take),
    .empty      (queue_empty)
  );

  // AXI master
  pic_axi_master u_master (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_async_n(rst_async_n),
    .scan_en    (scan_en),
    .frame_start(frame_start),
    .head_valid (head_valid),
    .head_block (head_block),
    .head_strobe(head_strobe),
    .head_data  (head_data),
    .head_take  (head_take),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_error  (axi_error),
    .idle       (master_idle)
  );

  // init and flush
  logic [10:0] last_count;
  logic [3:0]  last_step;
  logic        beats_idle;
  logic        done_sent;

  always_comb begin
    last_step = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      last_step = last_step + 4'(last_placed[lane]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      last_count <= '0;
      drain <= 1'b0;
      beats_idle <= 1'b0;
      done_sent <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      init_done <= &slice_init_done;
      if (frame_start) begin
        last_count <= '0;
      end else begin
        last_count <= last_count + 11'(last_step);
      end
      drain <= flushing && (last_count == 11'd1024) && !done_sent;
      // the slices and half registers are sampled a cycle late, which is safe because a beat that
      // leaves one is in a half register or the queue in the next cycle, and none refills once all are empty
      beats_idle <= &(slice_idle & beat_idle) && arbiter_idle;
      flush_done <= drain && flushing && !done_sent && !flush_done && beats_idle && queue_empty && master_idle;
      if (!flushing) begin
        done_sent <= 1'b0;
      end else if (flush_done) begin
        done_sent <= 1'b1;
      end
    end
  end

  last_words_within_frame: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
    last_count <= 11'd1024);

endmodule
