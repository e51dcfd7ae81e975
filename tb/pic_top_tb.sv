package pic_top_tb_lanes_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PARTS = 4;
  localparam int LANES = 2 * PARTS;

  // written by the lane probes, which only the droop checks compile in; lane 2 * partition + g_lane
  int unsigned probes [PARTS];
  string unplaced [$];
  int unsigned gated_pulses [LANES];

endpackage

module pic_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pic_tb_pkg::*;

  localparam int TILES = 1024;
  localparam int MAX_PRIMS = 8192;
  localparam int MAX_EXPECT = 1 << 18;
  localparam int CHUNK_BYTES = 512;
  localparam int CHUNK_DATA_WORDS = 63;
  localparam logic [63:0] NULL_LINK = 64'hffff_ffff_ffff_ffff;
  localparam logic [39:0] LIST_BASE = 40'h1a_5bc0_0000;
  localparam logic [39:0] POOL_BASE = 40'h23_4567_8e00;
  localparam int POOL_CHUNKS_LARGE = 4096;

  // register map
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_LIST_BASE_LO = 8'h08;
  localparam logic [7:0] REG_LIST_BASE_HI = 8'h0c;
  localparam logic [7:0] REG_POOL_BASE_LO = 8'h10;
  localparam logic [7:0] REG_POOL_BASE_HI = 8'h14;
  localparam logic [7:0] REG_POOL_CHUNKS = 8'h18;
  localparam logic [7:0] REG_POOL_USED = 8'h1c;
  localparam logic [7:0] REG_EMPTY_BOXES = 8'h20;
  localparam logic [7:0] REG_TEMPERATURE = 8'h24;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_READY = 2;
  localparam int STATUS_FRAME_OPEN = 3;
  localparam int STATUS_FLUSHING = 4;
  localparam int STATUS_DONE = 5;
  localparam int STATUS_REFUSED = 8;
  localparam int STATUS_AXI_ERROR = 9;
  localparam int STATUS_POOL_OVERFLOW = 10;

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_FLUSH = 32'h2;

  // clocks and resets
  real core_period = 0.8333;
  real hclk_period = 2.5;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  // Both resets are held from time zero, so that nothing is judged before a reset has acted: a test
  // that waits for clock edges before its first reset (evenq) otherwise judged the outputs of a
  // random start (gate-level simulation from random starts and all ones).
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.8333;
    end
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(hclk_period / 2.0) hclk = ~hclk;
    end
  end

  // design ports
  logic prim_valid;
  logic prim_ready;
  logic [159:0] prim_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [39:0] axi_awaddr;
  logic [3:0] axi_awid;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = 9'd0;

  pic_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awid      (axi_awid),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // error reporting
  int unsigned error_count = 0;
  string test_name;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  bit abort_requested = 1'b0;

  function automatic void abort_run();
    abort_requested = 1'b1;
  endfunction

  initial begin
    wait (error_count >= 30 || abort_requested);
    if (!abort_requested) begin
      $display("too many errors, stopping");
    end
    finish_bench();
  end

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_bench();
    command_outcomes();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  // case files
  string case_dir;
  logic [159:0] prim_file [0:MAX_PRIMS];
  logic [63:0] expect_file [0:MAX_EXPECT-1];
  int unsigned prim_count;
  int unsigned tile_start [TILES];
  int unsigned tile_count [TILES];
  int unsigned expected_empty_boxes;
  int unsigned expected_entries;
  int unsigned expected_pool_chunks;

  function automatic bit case_file_readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      abort_run();
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void load_case(string name);
    string path;
    int unsigned position;

    synthetic_empty = 1'b0;
    foreach (prim_file[i]) begin
      prim_file[i] = '0;
    end
    foreach (expect_file[i]) begin
      expect_file[i] = '0;
    end

    path = {case_dir, "/", name, ".prims.hex"};
    if (!case_file_readable(path)) begin
      return;
    end
    $readmemh(path, prim_file);
    prim_count = prim_file[0][31:0];
    if (prim_count == 0 || prim_count > MAX_PRIMS) begin
      fail($sformatf("case %s: primitive count %0d out of range", name, prim_count));
      abort_run();
      return;
    end

    path = {case_dir, "/", name, ".expect.hex"};
    if (!case_file_readable(path)) begin
      return;
    end
    $readmemh(path, expect_file);

    position = 0;
    expected_pool_chunks = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_count[tile] = expect_file[position][31:0];
      tile_start[tile] = position + 1;
      if (tile_count[tile] == 0 || position + 1 + tile_count[tile] > MAX_EXPECT) begin
        fail($sformatf("case %s: tile %0d has a word count of %0d", name, tile, tile_count[tile]));
        abort_run();
        return;
      end
      expected_pool_chunks += tile_count[tile] / CHUNK_DATA_WORDS;
      position += 1 + tile_count[tile];
    end

    expected_empty_boxes = 0;
    expected_entries = 0;
    for (int index = 1; index <= prim_count; index++) begin
      if (box_empty(prim_file[index])) begin
        expected_empty_boxes++;
      end
      expected_entries += box_tiles(prim_file[index]);
    end
    if (expected_empty_boxes > 16'hffff) begin
      expected_empty_boxes = 16'hffff;
    end
    note($sformatf("case %s: %0d primitives, %0d entries, %0d words, %0d pool chunks needed",
                   name, prim_count, expected_entries, position - TILES, expected_pool_chunks));
  endfunction

  // a frame of empty boxes only, made by the bench, in which every tile's list is one end-of-list word
  localparam logic [63:0] END_OF_LIST_WORD = 64'h3;

  function automatic void load_empty_frame(int unsigned empty_boxes);
    prim_count = empty_boxes;
    synthetic_empty = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_count[tile] = 1;
      tile_start[tile] = 2 * tile + 1;
      expect_file[2 * tile] = 64'd1;
      expect_file[2 * tile + 1] = END_OF_LIST_WORD;
    end
    expected_entries = 0;
    expected_pool_chunks = 0;
    expected_empty_boxes = empty_boxes > 16'hffff ? 16'hffff : empty_boxes;
    note($sformatf("empty frame: %0d empty boxes, EMPTY_BOXES to read %0d", empty_boxes, expected_empty_boxes));
  endfunction

  // edge counts
  longint core_edge = 0;
  longint hclk_edge = 0;

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
  end

  always @(posedge hclk) begin
    hclk_edge <= hclk_edge + 1;
  end

  // primitive source
  bit feed_enable = 1'b0;
  bit feed_restart = 1'b0;
  int unsigned gap_percent = 0;
  int unsigned gap_max = 1;
  int unsigned feed_next = 0;
  int unsigned accepted = 0;
  int unsigned gap_left = 0;
  longint first_handshake_edge = 0;
  longint last_handshake_edge = 0;
  longint entries_issued = 0;
  bit start_pending = 1'b1;
  bit synthetic_empty = 1'b0;
  bit synthetic_escape = 1'b0;
  logic prim_valid_q = 1'b0;
  logic [159:0] prim_data_q = '0;

  assign prim_valid = prim_valid_q;
  assign prim_data = prim_data_q;

  // INIT walks 128 bins with prim_ready low, so no handshake comes sooner after the core reset
  longint core_release_edge = 0;
  localparam int INIT_CYCLES = 128;

  always @(posedge core_clk) begin
    bit handshake;

    handshake = prim_valid && prim_ready && core_rst_n;
    if (handshake) begin
      if (start_pending) begin
        fail($sformatf("primitive %0d accepted before START", feed_next));
      end
      if (core_edge < core_release_edge + INIT_CYCLES) begin
        fail($sformatf("primitive accepted %0d cycles after the core reset, inside INIT", core_edge - core_release_edge));
      end
      if (accepted == 0) begin
        first_handshake_edge = core_edge;
      end
      last_handshake_edge = core_edge;
      entries_issued += box_tiles(prim_data_q);
      accepted++;
      feed_next++;
      if (gap_percent != 0 && random_chance(gap_percent)) begin
        gap_left = random_range(1, gap_max);
      end
    end

    if (feed_restart) begin
      feed_next = 0;
      accepted = 0;
      entries_issued = 0;
      gap_left = 0;
      feed_restart = 1'b0;
      handshake = 1'b1;
    end

    if (prim_valid_q && !handshake) begin
      // hold the offer until it is taken
    end else if (gap_left != 0) begin
      gap_left--;
      prim_valid_q <= 1'b0;
    end else if (feed_enable && feed_next < prim_count) begin
      prim_valid_q <= 1'b1;
      prim_data_q <= primitive_at(feed_next);
    end else if (start_pending && prim_count != 0) begin
      // offered outside a frame and never to be taken
      prim_valid_q <= 1'b1;
      prim_data_q <= primitive_at(0);
    end else begin
      prim_valid_q <= 1'b0;
    end
  end

  // a frame whose primitives stop being taken ends the run here rather than at the watchdog
  localparam int PROGRESS_CYCLES = 20000;
  int unsigned refused_offer_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && feed_enable && !start_pending && accepted < prim_count && !(prim_valid && prim_ready)) begin
      refused_offer_edges++;
      if (refused_offer_edges == PROGRESS_CYCLES) begin
        fail($sformatf("no primitive taken for %0d cycles, %0d of %0d taken", PROGRESS_CYCLES, accepted, prim_count));
        abort_run();
      end
    end else begin
      refused_offer_edges = 0;
    end
  end

  // x_min > x_max, y_min > y_max or both, with indices that must never be coded
  function automatic logic [159:0] empty_primitive(int unsigned number);
    logic [159:0] prim;
    logic [4:0] low;
    logic [4:0] high;
    prim = '0;
    prim[31:0] = 32'(number);
    prim[63:32] = ~32'(number);
    prim[95:64] = 32'(number) ^ 32'h5a5a_5a5a;
    low = 5'(number % 31);
    high = low + 5'd1 + 5'(number % (31 - low));
    case (number % 3)
      0: prim[115:96] = {low, low, low, high};
      1: prim[115:96] = {low, high, high, low};
      default: prim[115:96] = {low, low, high, high};
    endcase
    return prim;
  endfunction

  function automatic logic [159:0] primitive_at(int unsigned number);
    if (synthetic_escape) begin
      return escape_primitive(number);
    end
    if (synthetic_empty) begin
      return empty_primitive(number);
    end
    return prim_file[number + 1];
  endfunction

  task automatic restart_feed();
    feed_restart = 1'b1;
    while (feed_restart) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_all_accepted(int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while (accepted < prim_count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("only %0d of %0d primitives accepted after %0d cycles", accepted, prim_count, limit_cycles));
        abort_run();
      end
    end
  endtask

  task automatic wait_accepted(int unsigned count);
    while (accepted < count) begin
      @(posedge core_clk);
    end
  endtask

  // stall and hold observation at the primitive port
  bit droop_measure = 1'b0;
  int droop_latency = -1;
  int droop_release_latency = -1;
  longint refused_edges = 0;
  int unsigned refused_run = 0;
  int unsigned longest_refused_run = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && prim_valid && !start_pending) begin
      if (!prim_ready) begin
        refused_edges++;
        refused_run++;
        if (refused_run > longest_refused_run) begin
          longest_refused_run = refused_run;
        end
      end else begin
        refused_run = 0;
      end
    end else begin
      refused_run = 0;
    end

    if (droop_measure && core_rst_n && prim_valid) begin
      if (droop_latency < 0 && pic_tb_sensor_pkg::alert_rises != 0 && !prim_ready
          && $realtime > pic_tb_sensor_pkg::alert_rise_time + core_period / 4.0) begin
        droop_latency = int'(($realtime - pic_tb_sensor_pkg::alert_rise_time) / core_period);
      end
      if (droop_latency >= 0 && droop_release_latency < 0 && prim_ready
          && pic_tb_sensor_pkg::alert_fall_time > pic_tb_sensor_pkg::alert_rise_time
          && $realtime > pic_tb_sensor_pkg::alert_fall_time + core_period / 4.0) begin
        droop_release_latency = int'(($realtime - pic_tb_sensor_pkg::alert_fall_time) / core_period);
      end
    end
  end

  // stall and release at the lanes' gated clocks, when the lane probes are compiled in
  localparam int DROOP_LANES = pic_top_tb_lanes_pkg::LANES;

  bit lanes_measured = 1'b0;
  int lane_latency [DROOP_LANES];
  int lane_release_latency [DROOP_LANES];
  bit lane_ran_at_launch [DROOP_LANES];
  bit lane_pulsed_in_stall [DROOP_LANES];
  int unsigned lane_pulses_seen [DROOP_LANES];
  realtime core_edge_time = 0.0;

  initial begin
    foreach (lane_latency[lane]) begin
      lane_latency[lane] = -1;
      lane_release_latency[lane] = -1;
    end
  end

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  // Judged half a cycle after each rising edge of core_clk, once the gated clocks have pulsed on it
  // or not. Edges are counted from the one at which the sensor launched droop_alert (edge 0).
  always @(negedge core_clk) begin
    for (int lane = 0; lane < DROOP_LANES; lane++) begin
      bit pulsed;
      pulsed = pic_top_tb_lanes_pkg::gated_pulses[lane] != lane_pulses_seen[lane];
      lane_pulses_seen[lane] = pic_top_tb_lanes_pkg::gated_pulses[lane];
      if (droop_measure && lanes_measured && core_rst_n && pic_tb_sensor_pkg::alert_rises != 0
          && core_edge_time > pic_tb_sensor_pkg::alert_rise_time - core_period / 4.0) begin
        if (core_edge_time < pic_tb_sensor_pkg::alert_rise_time + core_period / 4.0) begin
          lane_ran_at_launch[lane] = pulsed;
        end else if (lane_latency[lane] < 0) begin
          if (!pulsed) begin
            lane_latency[lane] = int'((core_edge_time - pic_tb_sensor_pkg::alert_rise_time) / core_period);
          end
        end else if (lane_release_latency[lane] < 0 && pulsed) begin
          if (pic_tb_sensor_pkg::alert_fall_time > pic_tb_sensor_pkg::alert_rise_time
              && core_edge_time > pic_tb_sensor_pkg::alert_fall_time + core_period / 4.0) begin
            lane_release_latency[lane] = int'((core_edge_time - pic_tb_sensor_pkg::alert_fall_time) / core_period);
          end else if (!lane_pulsed_in_stall[lane]) begin
            lane_pulsed_in_stall[lane] = 1'b1;
            fail($sformatf("lane %0d (u_part%0d g_lane[%0d]): gated clock pulsed while droop_alert was high", lane, lane / 2, lane % 2));
          end
        end
      end
    end
  end

  // the core takes START or FLUSH on the edge where prim_ready rises or falls, so a change seen
  // with core_rst_n still high shows that the command was taken
  bit command_watch = 1'b0;
  bit command_taken = 1'b0;
  logic [31:0] watched_command = '0;

  always @(prim_ready) begin
    if (command_watch && core_rst_n === 1'b1) begin
      if (watched_command == COMMAND_START && prim_ready === 1'b1) begin
        command_taken = 1'b1;
      end
      if (watched_command == COMMAND_FLUSH && prim_ready === 1'b0) begin
        command_taken = 1'b1;
      end
    end
  end

  // primitive ready must stay low until START
  always @(posedge core_clk) begin
    if (core_rst_n && start_pending && prim_ready) begin
      fail("prim_ready high before START was written");
    end
  end

  // handshake outputs are held low during the core reset, judged once the reset has reached them
  int unsigned core_reset_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > 2) begin
        check_reset_outputs("during the core reset");
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  function automatic void check_reset_outputs(string when);
    if (prim_ready !== 1'b0) begin
      fail($sformatf("prim_ready is %b %s", prim_ready, when));
    end
    if (axi_awvalid !== 1'b0) begin
      fail($sformatf("axi_awvalid is %b %s", axi_awvalid, when));
    end
    if (axi_wvalid !== 1'b0) begin
      fail($sformatf("axi_wvalid is %b %s", axi_wvalid, when));
    end
    if (axi_bready !== 1'b0) begin
      fail($sformatf("axi_bready is %b %s", axi_bready, when));
    end
  endfunction

  // axi responder, reset with core_rst_n like the fabric port
  int unsigned awready_percent = 100;
  int unsigned wready_percent = 100;
  bit axi_block = 1'b0;
  bit aw_block = 1'b0;
  bit w_block = 1'b0;
  int unsigned ready_pattern = 0;
  int unsigned pattern_phase = 0;
  int unsigned response_latency = 64;
  int unsigned response_jitter = 0;
  int unsigned error_percent = 0;
  int unsigned forced_errors = 0;

  logic awready_q = 1'b0;
  logic wready_q = 1'b0;
  logic bvalid_q = 1'b0;
  logic [1:0] bresp_q = 2'd0;

  assign axi_awready = awready_q && core_rst_n;
  assign axi_wready = wready_q && core_rst_n;
  assign axi_bvalid = bvalid_q && core_rst_n;
  assign axi_bresp = bresp_q;
  assign axi_bid = 4'd0;

  logic [39:0] aw_queue [$];
  logic [255:0] wdata_queue [$];
  logic [31:0] wstrb_queue [$];
  longint w_edge_queue [$];
  longint response_due [$];
  int unsigned outstanding = 0;
  int unsigned max_outstanding = 0;
  int unsigned writes_accepted = 0;
  int unsigned error_responses = 0;
  longint last_due = 0;

  // responses beyond the limit wait until it is lifted, -1 for none
  int response_limit = -1;
  int unsigned responses_given = 0;

  // the youngest paired write keeps its response, so the last write of a frame can be held back
  bit keep_last_response = 1'b0;

  int unsigned words_stored = 0;

  // a frame too large to keep stores its first chunks and links, and keeps a weighted sum and a
  // word count for each pool chunk instead of its words
  bit store_pool_sum = 1'b0;
  logic [63:0] pool_chunk_sum [logic [30:0]];
  int unsigned pool_chunk_words [logic [30:0]];

  function automatic logic [63:0] pool_term(logic [63:0] value, logic [5:0] offset);
    return value * 64'(2 * offset + 1) + 64'(offset);
  endfunction

  logic aw_wait_q = 1'b0;
  logic [39:0] aw_wait_addr = '0;
  logic w_wait_q = 1'b0;
  logic [255:0] w_wait_data = '0;
  logic [31:0] w_wait_strb = '0;

  // frame configuration as the bench last started it
  logic [39:0] frame_list_base = LIST_BASE;
  logic [39:0] frame_pool_base = POOL_BASE;
  int unsigned frame_pool_chunks = POOL_CHUNKS_LARGE;

  logic [63:0] memory [logic [36:0]];

  function automatic bit pattern_ready(int unsigned pattern, int unsigned phase);
    case (pattern)
      1: return phase % 8 != 7;
      2: return phase % 8 < 6;
      3: return phase % 4 != 3;
      4: return phase % 2 == 0;
      5: return phase % 6 < 4;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aw_queue.delete();
      wdata_queue.delete();
      wstrb_queue.delete();
      w_edge_queue.delete();
      response_due.delete();
      outstanding = 0;
      last_due = 0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= 2'd0;
      aw_wait_q <= 1'b0;
      w_wait_q <= 1'b0;
    end else begin
      // stable payload while waiting
      if (aw_wait_q && (!axi_awvalid || axi_awaddr !== aw_wait_addr)) begin
        fail($sformatf("write address %h withdrawn or changed before axi_awready", aw_wait_addr));
      end
      if (w_wait_q && (!axi_wvalid || axi_wdata !== w_wait_data || axi_wstrb !== w_wait_strb)) begin
        fail("write data withdrawn or changed before axi_wready");
      end
      aw_wait_q <= axi_awvalid && !axi_awready;
      aw_wait_addr <= axi_awaddr;
      w_wait_q <= axi_wvalid && !axi_wready;
      w_wait_data <= axi_wdata;
      w_wait_strb <= axi_wstrb;

      // fixed fields
      if (axi_awvalid) begin
        if (axi_awid !== 4'd0 || axi_awlen !== 8'd0 || axi_awsize !== 3'd5 || axi_awburst !== 2'd1
            || axi_awcache !== 4'd0 || axi_awprot !== 3'd0) begin
          fail($sformatf("write address %h: id %0d len %0d size %0d burst %0d cache %0d prot %0d",
                         axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot));
        end
        if (axi_awaddr[4:0] !== 5'd0) begin
          fail($sformatf("write address %h is not 32-byte aligned", axi_awaddr));
        end
      end
      if (axi_wvalid) begin
        if (axi_wlast !== 1'b1) begin
          fail("axi_wlast low on a single-beat write");
        end
        for (int word = 0; word < 4; word++) begin
          if (axi_wstrb[8*word +: 8] != 8'h00 && axi_wstrb[8*word +: 8] != 8'hff) begin
            fail($sformatf("write strobes %h do not cover whole words", axi_wstrb));
          end
        end
        if (axi_wstrb == 32'd0) begin
          fail("write beat with no strobe set");
        end
      end

      // address and data handshakes
      if (axi_awvalid && axi_awready) begin
        aw_queue.push_back(axi_awaddr);
        outstanding++;
        if (outstanding > max_outstanding) begin
          max_outstanding = outstanding;
        end
        if (outstanding > 128) begin
          fail($sformatf("%0d writes outstanding, more than 128", outstanding));
        end
        check_write_address(axi_awaddr);
      end
      if (axi_wvalid && axi_wready) begin
        wdata_queue.push_back(axi_wdata);
        wstrb_queue.push_back(axi_wstrb);
        w_edge_queue.push_back(core_edge);
      end

      // response handshake
      if (axi_bvalid && axi_bready) begin
        void'(response_due.pop_front());
        if (outstanding == 0) begin
          fail("write response with no write outstanding");
        end else begin
          outstanding--;
        end
      end

      // pair address and data, store, schedule the response
      while (aw_queue.size() != 0 && wdata_queue.size() != 0) begin
        logic [39:0] address;
        logic [255:0] data;
        logic [31:0] strobes;
        longint due;
        address = aw_queue.pop_front();
        data = wdata_queue.pop_front();
        strobes = wstrb_queue.pop_front();
        due = w_edge_queue.pop_front();
        if (due < core_edge) begin
          due = core_edge;
        end
        due += response_latency;
        if (response_jitter != 0) begin
          due += random_range(0, response_jitter);
        end
        if (due < last_due) begin
          due = last_due;
        end
        last_due = due;
        response_due.push_back(due);
        store_beat(address, data, strobes);
        writes_accepted++;
      end

      // response channel
      if (bvalid_q && !axi_bready) begin
        // hold the response until it is taken
      end else if (response_due.size() != 0 && response_due[0] <= core_edge
                   && (response_limit < 0 || responses_given < response_limit)
                   && !(keep_last_response && response_due.size() < 2)) begin
        bvalid_q <= 1'b1;
        responses_given++;
        if (forced_errors != 0) begin
          bresp_q <= forced_errors % 2 == 1 ? 2'd2 : 2'd3;
          forced_errors--;
          error_responses++;
        end else if (error_percent != 0 && random_chance(error_percent)) begin
          bresp_q <= random_chance(50) ? 2'd2 : 2'd3;
          error_responses++;
        end else begin
          bresp_q <= 2'd0;
        end
      end else begin
        bvalid_q <= 1'b0;
      end

      // ready policy
      pattern_phase++;
      if (axi_block) begin
        awready_q <= 1'b0;
        wready_q <= 1'b0;
      end else if (ready_pattern != 0) begin
        awready_q <= pattern_ready(ready_pattern, pattern_phase);
        wready_q <= pattern_ready(ready_pattern, pattern_phase);
      end else begin
        awready_q <= !aw_block && (awready_percent >= 100 || random_chance(awready_percent));
        wready_q <= !w_block && (wready_percent >= 100 || random_chance(wready_percent));
      end
    end
  end

  // open writes as the ports show them
  // A write is open from the first cycle in which AW or W offers it. A response frees its count one
  // cycle after its handshake and the freed write can be offered one cycle after that, so a write
  // offered at edge e may count only the responses handshaked at edge e - 2 or earlier.
  longint aw_handshakes = 0;
  longint w_handshakes = 0;
  longint b_handshakes = 0;
  longint b_before_last = 0;
  longint b_before_previous = 0;
  longint offered_peak = 0;
  int unsigned open_peak = 0;
  int unsigned open_now = 0;
  int unsigned window_full_edges = 0;
  int unsigned aw_ahead_edges = 0;
  int unsigned w_ahead_edges = 0;
  int unsigned meet_aw = 0;
  int unsigned meet_w = 0;
  longint gap_from_edge = -1;
  int unsigned full_gap_count = 0;
  int unsigned full_gap_min = 0;
  int unsigned full_gap_max = 0;
  int last_gap = -1;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aw_handshakes = 0;
      w_handshakes = 0;
      b_handshakes = 0;
      b_before_last = 0;
      b_before_previous = 0;
      offered_peak = 0;
      window_full_edges = 0;
      open_now = 0;
      gap_from_edge = -1;
    end else begin
      longint offered_aw;
      longint offered_w;
      longint offered;
      longint open_writes;
      bit response;

      offered_aw = aw_handshakes + longint'(axi_awvalid);
      offered_w = w_handshakes + longint'(axi_wvalid);
      offered = offered_aw > offered_w ? offered_aw : offered_w;
      open_writes = offered - b_before_previous;
      response = axi_bvalid && axi_bready;

      if (open_writes > 128) begin
        fail($sformatf("write %0d offered with %0d writes open (AW %0d, W %0d offered, %0d responses two cycles back)",
                       offered, open_writes, offered_aw, offered_w, b_before_previous));
      end
      open_now = int'(open_writes);
      if (open_writes > longint'(open_peak)) begin
        open_peak = int'(open_writes);
      end
      if (offered_aw > offered_w + 1 || offered_w > offered_aw + 1) begin
        fail($sformatf("AW has offered %0d writes and W %0d, more than one apart", offered_aw, offered_w));
      end
      aw_ahead_edges += offered_aw > offered_w;
      w_ahead_edges += offered_w > offered_aw;
      meet_aw += response && axi_awvalid && axi_awready;
      meet_w += response && axi_wvalid && axi_wready;

      // cycles from a response that frees a full count to the next write offered
      if (offered > offered_peak && gap_from_edge >= 0) begin
        last_gap = int'(core_edge - gap_from_edge);
        full_gap_min = full_gap_count == 0 || last_gap < int'(full_gap_min) ? last_gap : full_gap_min;
        full_gap_max = full_gap_count == 0 || last_gap > int'(full_gap_max) ? last_gap : full_gap_max;
        full_gap_count++;
        gap_from_edge = -1;
      end
      if (open_writes == 128 && !axi_awvalid && !axi_wvalid) begin
        window_full_edges++;
      end else begin
        window_full_edges = 0;
      end
      if (response && window_full_edges > 16 && gap_from_edge < 0) begin
        gap_from_edge = core_edge;
      end
      if (offered > offered_peak) begin
        offered_peak = offered;
      end

      aw_handshakes += axi_awvalid && axi_awready;
      w_handshakes += axi_wvalid && axi_wready;
      b_before_previous = b_before_last;
      b_handshakes += response;
      b_before_last = b_handshakes;
    end
  end

  function automatic void check_write_address(logic [39:0] address);
    logic [39:0] list_end;
    logic [39:0] pool_end;
    list_end = frame_list_base + 40'(TILES * CHUNK_BYTES);
    pool_end = frame_pool_base + 40'(frame_pool_chunks) * 40'(CHUNK_BYTES);
    if (!((address >= frame_list_base && address < list_end) || (address >= frame_pool_base && address < pool_end))) begin
      fail($sformatf("write to %h lies outside the tile lists and the pool", address));
    end
  endfunction

  function automatic void store_beat(logic [39:0] address, logic [255:0] data, logic [31:0] strobes);
    for (int word = 0; word < 4; word++) begin
      logic [36:0] key;
      if (strobes[8*word +: 8] == 8'h00) begin
        continue;
      end
      key = address[39:3] + 37'(word);
      words_stored++;
      if (store_pool_sum && key[5:0] != 6'h3f && {key, 3'b000} >= frame_pool_base) begin
        if (!pool_chunk_sum.exists(key[36:6])) begin
          pool_chunk_sum[key[36:6]] = '0;
          pool_chunk_words[key[36:6]] = 0;
        end
        pool_chunk_sum[key[36:6]] += pool_term(data[64*word +: 64], key[5:0]);
        pool_chunk_words[key[36:6]]++;
        continue;
      end
      if (memory.exists(key)) begin
        fail($sformatf("word at %h written twice in one frame", {key, 3'b000}));
      end
      memory[key] = data[64*word +: 64];
    end
  endfunction

  // ahb-lite master
  logic hsel_q = 1'b0;
  logic [31:0] haddr_q = '0;
  logic [1:0] htrans_q = 2'd0;
  logic hwrite_q = 1'b0;
  logic [2:0] hsize_q = 3'd2;
  logic [31:0] hwdata_q = '0;

  assign ahb_hsel = hsel_q;
  assign ahb_haddr = haddr_q;
  assign ahb_htrans = htrans_q;
  assign ahb_hwrite = hwrite_q;
  assign ahb_hsize = hsize_q;
  assign ahb_hburst = 3'd0;
  assign ahb_hprot = 4'b0011;
  assign ahb_hwdata = hwdata_q;

  // interconnect, which runs through hresetn: the block's ready in its data phases, high otherwise
  logic data_phase = 1'b0;

  always @(posedge hclk) begin
    if (ahb_hready) begin
      data_phase <= ahb_hsel;
    end
  end

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  // the ready output is low during the fabric reset
  int unsigned hclk_reset_edges = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_reset_edges++;
      if (hclk_reset_edges > 2 && ahb_hreadyout !== 1'b0) begin
        fail($sformatf("ahb_hreadyout %b during hresetn", ahb_hreadyout));
      end
    end else begin
      hclk_reset_edges = 0;
    end
  end

  task automatic hclk_step();
    @(posedge hclk);
    #(hclk_period * 0.2);
  endtask

  // one transfer at a time, served by a single process
  bit ahb_busy = 1'b0;
  bit request_write;
  logic [7:0] request_offset;
  logic [31:0] request_data;
  logic [2:0] request_size;
  bit request_first;
  bit request_checked;
  logic [31:0] response_data;
  bit response_error;
  int unsigned response_waits;

  initial begin
    forever begin
      int unsigned guard;
      logic [31:0] upper;

      wait (ahb_busy);
      if (!request_first) begin
        hclk_step();
      end

      // address phase, with random undecoded upper bits
      upper = random_word();
      hsel_q = 1'b1;
      haddr_q = {upper[23:0], request_offset};
      htrans_q = 2'd2;
      hwrite_q = request_write;
      hsize_q = request_size;
      guard = 0;
      while (!ahb_hready) begin
        hclk_step();
        guard++;
        if (guard > 1000) begin
          fail("AHB-Lite address phase never accepted");
          abort_run();
        end
      end
      hclk_step();

      // data phase
      hsel_q = 1'b0;
      htrans_q = 2'd0;
      hwrite_q = 1'b0;
      hsize_q = 3'd2;
      hwdata_q = request_data;
      response_waits = 0;
      response_error = 1'b0;
      while (!ahb_hreadyout) begin
        if (ahb_hresp) begin
          response_error = 1'b1;
        end
        hclk_step();
        response_waits++;
        if (response_waits > 1000) begin
          fail($sformatf("AHB-Lite access to %h never completed", request_offset));
          abort_run();
        end
      end
      if (ahb_hresp && !response_error) begin
        fail($sformatf("AHB-Lite ERROR on %h without its first cycle", request_offset));
      end
      if (response_error && !ahb_hresp) begin
        fail($sformatf("AHB-Lite ERROR on %h without its second cycle", request_offset));
      end
      response_error = response_error || ahb_hresp;
      response_data = ahb_hrdata;
      if (request_checked && response_error) begin
        fail($sformatf("%s of register %h got ERROR", request_write ? "write" : "read", request_offset));
      end
      if (request_checked && response_waits != 0) begin
        fail($sformatf("%s of register %h took %0d wait states", request_write ? "write" : "read", request_offset, response_waits));
      end
      hclk_step();
      ahb_busy = 1'b0;
    end
  end

  task automatic ahb_request(bit write, logic [7:0] offset, logic [31:0] data, logic [2:0] size,
                             bit first_after_reset, bit checked);
    request_write = write;
    request_offset = offset;
    request_data = data;
    request_size = size;
    request_first = first_after_reset;
    request_checked = checked;
    ahb_busy = 1'b1;
    wait (!ahb_busy);
  endtask

  task automatic ahb_transfer(input bit write, input logic [7:0] offset, input logic [31:0] write_data,
                              input logic [2:0] size, input bit first_after_reset,
                              output logic [31:0] read_data, output bit error, output int unsigned waits);
    ahb_request(write, offset, write_data, size, first_after_reset, 1'b0);
    read_data = response_data;
    error = response_error;
    waits = response_waits;
  endtask

  task automatic ahb_write(logic [7:0] offset, logic [31:0] data);
    ahb_request(1'b1, offset, data, 3'd2, 1'b0, 1'b1);
  endtask

  task automatic ahb_read(input logic [7:0] offset, output logic [31:0] data);
    ahb_request(1'b0, offset, 32'd0, 3'd2, 1'b0, 1'b1);
    data = response_data;
  endtask

  task automatic ahb_expect(logic [7:0] offset, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(offset, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, offset, data, value, mask));
    end
  endtask

  function automatic logic [31:0] status_bit(int position);
    return 32'(1) << position;
  endfunction

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
  endtask

  task automatic wait_status(int position, bit value, int unsigned limit_polls, string what);
    logic [31:0] status;
    int unsigned waited;
    waited = 0;
    read_status(status);
    while (status[position] !== value) begin
      waited++;
      if (waited > limit_polls) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d polls (STATUS %h)", what, position, value, limit_polls, status));
        abort_run();
      end
      repeat (4) hclk_step();
      read_status(status);
    end
  endtask

  task automatic clear_refused();
    ahb_write(REG_STATUS, status_bit(STATUS_REFUSED));
    ahb_expect(REG_STATUS, status_bit(STATUS_REFUSED), 32'd0, "REFUSED after its W1C write");
  endtask

  // configuration and commands
  task automatic configure_body(logic [39:0] list_base, logic [39:0] pool_base, int unsigned pool_chunks);
    ahb_write(REG_LIST_BASE_LO, list_base[31:0] | 32'h1ff);
    ahb_write(REG_LIST_BASE_HI, {24'hffffff, list_base[39:32]});
    ahb_write(REG_POOL_BASE_LO, pool_base[31:0] | 32'h0a5);
    ahb_write(REG_POOL_BASE_HI, {24'ha5a5a5, pool_base[39:32]});
    ahb_write(REG_POOL_CHUNKS, {8'hff, 24'(pool_chunks)});
    ahb_expect(REG_LIST_BASE_LO, 32'hffff_ffff, {list_base[31:9], 9'd0}, "LIST_BASE_LO");
    ahb_expect(REG_LIST_BASE_HI, 32'hffff_ffff, {24'd0, list_base[39:32]}, "LIST_BASE_HI");
    ahb_expect(REG_POOL_BASE_LO, 32'hffff_ffff, {pool_base[31:9], 9'd0}, "POOL_BASE_LO");
    ahb_expect(REG_POOL_BASE_HI, 32'hffff_ffff, {24'd0, pool_base[39:32]}, "POOL_BASE_HI");
    ahb_expect(REG_POOL_CHUNKS, 32'hffff_ffff, {8'd0, 24'(pool_chunks)}, "POOL_CHUNKS");
  endtask

  // POOL_USED and EMPTY_BOXES as the bench expects them to read until the next DONE
  bit shown_known = 1'b0;
  int unsigned shown_pool_used = 0;
  int unsigned shown_empty_boxes = 0;

  task automatic expect_shown_counters(string when);
    if (shown_known) begin
      ahb_expect(REG_POOL_USED, 32'hffff_ffff, shown_pool_used, {"POOL_USED ", when});
      ahb_expect(REG_EMPTY_BOXES, 32'hffff_ffff, shown_empty_boxes, {"EMPTY_BOXES ", when});
    end
  endtask

  task automatic begin_frame(logic [39:0] list_base, logic [39:0] pool_base, int unsigned pool_chunks);
    memory.delete();
    words_stored = 0;
    pool_chunk_sum.delete();
    pool_chunk_words.delete();
    frame_list_base = list_base;
    frame_pool_base = pool_base;
    frame_pool_chunks = pool_chunks;
  endtask

  task automatic start_frame(logic [39:0] list_base, logic [39:0] pool_base, int unsigned pool_chunks);
    wait_status(STATUS_CORE_RESET, 1'b0, 200, "before START");
    ahb_expect(REG_STATUS, status_bit(STATUS_BUSY) | status_bit(STATUS_FRAME_OPEN), 32'd0, "STATUS before START");
    begin_frame(list_base, pool_base, pool_chunks);
    ahb_write(REG_CONTROL, COMMAND_START);
    start_pending = 1'b0;
    start_taken_check();
  endtask

  // the acknowledge takes at least three flip-flops on each side, so BUSY is still set at the first read
  task automatic start_taken_check();
    ahb_expect(REG_STATUS, status_bit(STATUS_BUSY) | status_bit(STATUS_REFUSED), status_bit(STATUS_BUSY), "STATUS right after START");
    wait_status(STATUS_BUSY, 1'b0, 100, "acknowledge of START");
    ahb_expect(REG_STATUS, status_bit(STATUS_FRAME_OPEN) | status_bit(STATUS_READY) | status_bit(STATUS_DONE)
               | status_bit(STATUS_AXI_ERROR) | status_bit(STATUS_POOL_OVERFLOW) | status_bit(STATUS_REFUSED),
               status_bit(STATUS_FRAME_OPEN), "STATUS after START was taken");
    expect_shown_counters("in the next frame");
  endtask

  task automatic send_flush();
    ahb_expect(REG_STATUS, status_bit(STATUS_BUSY) | status_bit(STATUS_FRAME_OPEN) | status_bit(STATUS_FLUSHING),
               status_bit(STATUS_FRAME_OPEN), "STATUS before FLUSH");
    ahb_write(REG_CONTROL, COMMAND_FLUSH);

    // the core has taken the command well within 16 cycles, so prim_ready must be low from then on
    fork
      begin
        repeat (16) @(posedge core_clk);
        start_pending = 1'b1;
      end
    join_none
    ahb_expect(REG_STATUS, status_bit(STATUS_BUSY) | status_bit(STATUS_REFUSED), status_bit(STATUS_BUSY), "STATUS right after FLUSH");
  endtask

  task automatic flush_taken_check();
    logic [31:0] status;
    wait_status(STATUS_BUSY, 1'b0, 100, "acknowledge of FLUSH");
    read_status(status);
    if (!(status[STATUS_FLUSHING] || status[STATUS_DONE])) begin
      fail($sformatf("STATUS %h after FLUSH was taken: FLUSHING or DONE must be set", status));
    end
  endtask

  task automatic flush_frame();
    send_flush();
    flush_taken_check();
  endtask

  task automatic wait_done_body(int unsigned limit_polls);
    logic [31:0] status;
    wait_status(STATUS_DONE, 1'b1, limit_polls, "waiting for DONE");
    start_pending = 1'b1;
    read_status(status);
    if (status[STATUS_FRAME_OPEN] || status[STATUS_FLUSHING] || status[STATUS_BUSY] || !status[STATUS_READY]) begin
      fail($sformatf("STATUS %h after DONE: FRAME_OPEN, FLUSHING and BUSY must be low, READY high", status));
    end
    if (outstanding != 0 || aw_queue.size() != 0 || wdata_queue.size() != 0) begin
      fail($sformatf("DONE with %0d writes outstanding, %0d addresses and %0d data beats unpaired",
                     outstanding, aw_queue.size(), wdata_queue.size()));
    end
  endtask

  // a refused command sets REFUSED at once and sends nothing, so BUSY stays as it was
  task automatic expect_refused(logic [31:0] command, string what);
    logic [31:0] earlier;
    logic [31:0] later;
    read_status(earlier);
    ahb_write(REG_CONTROL, command);
    read_status(later);
    if (!later[STATUS_REFUSED]) begin
      fail($sformatf("%s: STATUS %h right after the command, REFUSED not set", what, later));
    end
    if (!earlier[STATUS_BUSY] && later[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS %h right after the command, BUSY set by a refused command", what, later));
    end
    clear_refused();
  endtask

  // command outcomes from the bus ports
  // a command that the register file sends shows its effect, or REFUSED, in the first STATUS read with
  // BUSY clear, and one that it does not send sets REFUSED by the next STATUS read
  localparam int KIND_NONE = 0;
  localparam int KIND_START = 1;
  localparam int KIND_FLUSH = 2;
  localparam int KIND_BOTH = 3;

  bit watch_phase = 1'b0;
  bit watch_skip = 1'b0;
  bit storm_active = 1'b0;
  bit watch_write;
  bit watch_word;
  logic [5:0] watch_offset;

  int fresh_kind [$];
  realtime fresh_time [$];
  bit fresh_cleared = 1'b0;
  int sent_kind = KIND_NONE;
  realtime sent_time = 0.0;
  bit sent_reset_seen = 1'b0;
  bit sent_cleared = 1'b0;
  bit refused_seen = 1'b0;
  realtime ready_rise_time = -1.0;
  realtime ready_fall_time = -1.0;
  realtime core_reset_fall_time = -1.0;

  int unsigned outcome_taken = 0;
  int unsigned outcome_refused = 0;
  int unsigned outcome_core_refused = 0;
  int unsigned outcome_dropped = 0;
  int unsigned outcome_reset_taken = 0;
  int unsigned outcome_hreset = 0;
  int unsigned outcome_lost = 0;
  int unsigned outcome_unknown = 0;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_START: return "START";
      KIND_FLUSH: return "FLUSH";
      default: return "START and FLUSH";
    endcase
  endfunction

  // prim_ready rises when the core takes START and falls when it takes FLUSH, and also with stalls
  always @(prim_ready) begin
    if (core_rst_n === 1'b1) begin
      if (prim_ready === 1'b1) begin
        ready_rise_time = $realtime;
      end else if (prim_ready === 1'b0) begin
        ready_fall_time = $realtime;
      end
    end
  end

  always @(negedge core_rst_n) begin
    core_reset_fall_time = $realtime;
  end

  // FLUSHING is read long before a flush of 1,024 lists can end, so DONE does not stand in for it
  function automatic bit command_effect(int kind, logic [31:0] status);
    if (status[STATUS_CORE_RESET]) begin
      return 1'b0;
    end
    if (kind == KIND_START) begin
      return status[STATUS_FRAME_OPEN];
    end
    return status[STATUS_FLUSHING];
  endfunction

  // an outcome that the ports cannot show fails, since nothing was judged
  function automatic void unknown_outcome(int kind, realtime written, string reason);
    outcome_unknown++;
    fail($sformatf("%s written at %0.3f ns: outcome unknown, %s", kind_name(kind), written, reason));
  endfunction

  function automatic void judge_sent(logic [31:0] status, bit refused_new, bit shared);
    bit moved;
    moved = sent_kind == KIND_START ? ready_rise_time > sent_time : ready_fall_time > sent_time;
    if (command_effect(sent_kind, status)) begin
      outcome_taken++;
    end else if (refused_new && shared) begin
      unknown_outcome(sent_kind, sent_time, "a later command may have set the REFUSED that this read shows");
    end else if (refused_new && core_reset_fall_time > sent_time) begin
      outcome_dropped++;
    end else if (refused_new) begin
      outcome_core_refused++;
    end else if (sent_reset_seen && moved) begin
      // taken and acknowledged before the core reset, which then ended the frame
      outcome_reset_taken++;
    end else if (status[STATUS_REFUSED]) begin
      unknown_outcome(sent_kind, sent_time, "no effect shown and REFUSED was already set");
    end else if (sent_cleared) begin
      unknown_outcome(sent_kind, sent_time, "no effect shown and REFUSED was cleared while it was outstanding");
    end else begin
      outcome_lost++;
      fail($sformatf("%s written at %0.3f ns was sent and is lost: STATUS %h with BUSY clear shows neither its effect nor REFUSED",
                     kind_name(sent_kind), sent_time, status));
    end
    sent_kind = KIND_NONE;
    sent_reset_seen = 1'b0;
    sent_cleared = 1'b0;
  endfunction

  // REFUSED of a dropped command may follow a read that shows CORE_RESET, so that read defers the outcome
  function automatic void status_seen(logic [31:0] status);
    bit refused_new;
    bit shared;
    refused_new = status[STATUS_REFUSED] && !refused_seen;

    // one REFUSED bit cannot tell several commands apart
    if (fresh_kind.size() > 1 || fresh_cleared) begin
      while (fresh_kind.size() != 0) begin
        unknown_outcome(fresh_kind.pop_front(), fresh_time.pop_front(),
                        fresh_cleared ? "REFUSED was cleared before the next STATUS read"
                                      : "another command was written before the next STATUS read");
      end
      fresh_cleared = 1'b0;
    end
    shared = fresh_kind.size() != 0;

    if (sent_kind != KIND_NONE) begin
      if (status[STATUS_CORE_RESET] && !refused_new) begin
        sent_reset_seen = 1'b1;
      end else if (!status[STATUS_BUSY]) begin
        judge_sent(status, refused_new, shared);
      end
    end

    if (fresh_kind.size() != 0) begin
      int kind;
      realtime written;
      kind = fresh_kind.pop_front();
      written = fresh_time.pop_front();
      if (refused_new) begin
        outcome_refused++;
      end else if (kind == KIND_BOTH) begin
        if (status[STATUS_REFUSED]) begin
          unknown_outcome(kind, written, "it must be refused, and REFUSED was already set");
        end else begin
          outcome_lost++;
          fail($sformatf("%s written at %0.3f ns must be refused: STATUS %h", kind_name(kind), written, status));
        end
      end else if (sent_kind != KIND_NONE) begin
        // the earlier command may have been acknowledged unseen, so BUSY at this write is not known
        unknown_outcome(kind, written, $sformatf("the %s before it has no outcome yet and REFUSED did not rise", kind_name(sent_kind)));
      end else if (!status[STATUS_BUSY] && !status[STATUS_CORE_RESET] && status[STATUS_REFUSED]) begin
        unknown_outcome(kind, written, "BUSY is clear and REFUSED was already set");
      end else begin
        sent_kind = kind;
        sent_time = written;
        sent_reset_seen = status[STATUS_CORE_RESET];
        sent_cleared = 1'b0;
        if (!status[STATUS_BUSY] && !status[STATUS_CORE_RESET]) begin
          judge_sent(status, 1'b0, 1'b0);
        end
      end
    end
    refused_seen = status[STATUS_REFUSED];
  endfunction

  realtime control_written = 0.0;

  function automatic void register_written(logic [5:0] offset, logic [31:0] data);
    if (offset == REG_CONTROL[7:2]) begin
      control_written = $realtime;
    end
    if (offset == REG_CONTROL[7:2] && data[1:0] != 2'b00) begin
      fresh_kind.push_back(data[1:0] == 2'b01 ? KIND_START : data[1:0] == 2'b10 ? KIND_FLUSH : KIND_BOTH);
      fresh_time.push_back($realtime);
    end
    if (offset == REG_STATUS[7:2] && data[STATUS_REFUSED]) begin
      refused_seen = 1'b0;
      fresh_cleared = fresh_kind.size() != 0;
      sent_cleared = sent_kind != KIND_NONE;
    end
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      outcome_hreset += fresh_kind.size() + (sent_kind != KIND_NONE);
      fresh_kind.delete();
      fresh_time.delete();
      fresh_cleared = 1'b0;
      sent_kind = KIND_NONE;
      sent_reset_seen = 1'b0;
      sent_cleared = 1'b0;
      refused_seen = 1'b0;
      watch_phase = 1'b0;
    end else begin
      if (watch_phase && ahb_hreadyout) begin
        watch_phase = 1'b0;
        if (watch_word && !ahb_hresp && !watch_skip) begin
          if (watch_write) begin
            register_written(watch_offset, ahb_hwdata);
          end else if (watch_offset == REG_STATUS[7:2]) begin
            status_seen(ahb_hrdata);
          end
        end
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        watch_phase = 1'b1;
        watch_skip = storm_active;
        watch_write = ahb_hwrite;
        watch_word = ahb_hsize == 3'd2;
        watch_offset = ahb_haddr[7:2];
      end
    end
  end

  function automatic void command_outcomes();
    int unsigned open_commands;
    open_commands = fresh_kind.size() + (sent_kind != KIND_NONE);
    $display("command outcomes: %0d taken, %0d refused at the bus, %0d refused by the core, %0d dropped by a core reset, %0d taken before a core reset, %0d ended by hresetn, %0d lost, %0d unknown, %0d open",
             outcome_taken, outcome_refused, outcome_core_refused, outcome_dropped, outcome_reset_taken, outcome_hreset,
             outcome_lost, outcome_unknown, open_commands);
    if (open_commands != 0 && !abort_requested) begin
      fail($sformatf("%0d commands have no outcome at the end of the run", open_commands));
    end
  endfunction

  // list walk and compare
  int unsigned cut_tiles;
  int unsigned links_found;

  function automatic void check_lists(bit allow_cut);
    bit chunk_taken [logic [39:0]];
    int unsigned mismatches;
    int unsigned words_read;

    cut_tiles = 0;
    links_found = 0;
    mismatches = 0;
    words_read = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      logic [39:0] chunk;
      int unsigned count;
      bit stop;
      chunk = frame_list_base + 40'(tile * CHUNK_BYTES);
      count = tile_count[tile];
      stop = 1'b0;
      for (int unsigned position = 0; position <= count && !stop; position++) begin
        if (position % CHUNK_DATA_WORDS == 0 && position != 0) begin
          logic [36:0] link_key;
          logic [63:0] link;
          link_key = chunk[39:3] + 37'(CHUNK_DATA_WORDS);
          if (!memory.exists(link_key)) begin
            fail($sformatf("tile %0d: link of chunk %h after word %0d not written", tile, chunk, position - 1));
            mismatches++;
            break;
          end
          words_read++;
          link = memory[link_key];
          if (link == NULL_LINK) begin
            if (!allow_cut) begin
              fail($sformatf("tile %0d: null link after word %0d with a pool of %0d chunks", tile, position - 1, frame_pool_chunks));
              mismatches++;
            end else if (position < count) begin
              cut_tiles++;
            end
            break;
          end
          if (link[63:40] != 24'd0 || link[8:0] != 9'd0 || link[39:0] < frame_pool_base
              || link[39:0] >= frame_pool_base + 40'(frame_pool_chunks) * 40'(CHUNK_BYTES)) begin
            fail($sformatf("tile %0d: link %h after word %0d is not a pool chunk", tile, link, position - 1));
            mismatches++;
            break;
          end
          if (chunk_taken.exists(link[39:0])) begin
            fail($sformatf("tile %0d: pool chunk %h is linked twice", tile, link[39:0]));
            mismatches++;
            break;
          end
          chunk_taken[link[39:0]] = 1'b1;
          links_found++;
          chunk = link[39:0];
        end
        if (position == count) begin
          break;
        end
        begin
          logic [36:0] key;
          logic [63:0] expected;
          key = chunk[39:3] + 37'(position % CHUNK_DATA_WORDS);
          expected = expect_file[tile_start[tile] + position];
          if (!memory.exists(key)) begin
            fail($sformatf("tile %0d word %0d: expected %h, not written", tile, position, expected));
            mismatches++;
            stop = 1'b1;
          end else begin
            words_read++;
            if (memory[key] !== expected) begin
              fail($sformatf("tile %0d word %0d: expected %h, got %h", tile, position, expected, memory[key]));
              mismatches++;
              stop = 1'b1;
            end
          end
        end
      end
    end
    if (memory.num() != words_read && mismatches == 0) begin
      fail($sformatf("%0d words written, %0d of them found in the tile lists", memory.num(), words_read));
    end
    note($sformatf("lists checked: %0d words read, %0d pool links, %0d cut lists, %0d tiles with a mismatch",
                   words_read, links_found, cut_tiles, mismatches));
  endfunction

  task automatic check_counters_body(bit overflow_expected, bit error_expected);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_POOL_OVERFLOW] !== overflow_expected) begin
      fail($sformatf("STATUS.POOL_OVERFLOW is %b, expected %b", status[STATUS_POOL_OVERFLOW], overflow_expected));
    end
    if (status[STATUS_AXI_ERROR] !== error_expected) begin
      fail($sformatf("STATUS.AXI_ERROR is %b, expected %b", status[STATUS_AXI_ERROR], error_expected));
    end
    ahb_expect(REG_POOL_USED, 32'hffff_ffff, overflow_expected ? frame_pool_chunks : links_found, "POOL_USED");
    ahb_expect(REG_EMPTY_BOXES, 32'hffff_ffff, expected_empty_boxes, "EMPTY_BOXES");
    shown_known = 1'b1;
    shown_pool_used = overflow_expected ? frame_pool_chunks : links_found;
    shown_empty_boxes = expected_empty_boxes;
  endtask

  // one frame from configuration to compare
  task automatic run_frame_body(logic [39:0] list_base, logic [39:0] pool_base, int unsigned pool_chunks,
                                bit allow_cut, bit error_expected);
    restart_feed();
    feed_enable = 1'b1;
    configure_body(list_base, pool_base, pool_chunks);
    start_frame(list_base, pool_base, pool_chunks);
    wait_all_accepted(prim_count * 300 + 20000);
    flush_frame();
    wait_done_body(8000);
    feed_enable = 1'b0;
    check_lists(allow_cut);
    check_counters_body(allow_cut, error_expected);
  endtask

  // the longer steps run in one process each, so that each is built once
  localparam int SERVICE_NONE = 0;
  localparam int SERVICE_CONFIGURE = 1;
  localparam int SERVICE_WAIT_DONE = 2;
  localparam int SERVICE_CHECK = 3;
  localparam int SERVICE_RUN_FRAME = 4;

  int service = SERVICE_NONE;
  logic [39:0] service_list_base;
  logic [39:0] service_pool_base;
  int unsigned service_pool_chunks;
  bit service_allow_cut;
  bit service_error_expected;
  int unsigned service_limit;

  initial begin
    forever begin
      wait (service != SERVICE_NONE);
      case (service)
        SERVICE_CONFIGURE: configure_body(service_list_base, service_pool_base, service_pool_chunks);
        SERVICE_WAIT_DONE: wait_done_body(service_limit);
        SERVICE_CHECK: begin
          check_lists(service_allow_cut);
          check_counters_body(service_allow_cut, service_error_expected);
        end
        SERVICE_RUN_FRAME: run_frame_body(service_list_base, service_pool_base, service_pool_chunks,
                                          service_allow_cut, service_error_expected);
        default: fail($sformatf("unknown service %0d", service));
      endcase
      service = SERVICE_NONE;
    end
  end

  task automatic call_service(int which);
    service = which;
    wait (service == SERVICE_NONE);
  endtask

  task automatic configure(logic [39:0] list_base, logic [39:0] pool_base, int unsigned pool_chunks);
    service_list_base = list_base;
    service_pool_base = pool_base;
    service_pool_chunks = pool_chunks;
    call_service(SERVICE_CONFIGURE);
  endtask

  task automatic wait_done(int unsigned limit_polls);
    service_limit = limit_polls;
    call_service(SERVICE_WAIT_DONE);
  endtask

  task automatic check_frame(bit allow_cut, bit error_expected);
    service_allow_cut = allow_cut;
    service_error_expected = error_expected;
    call_service(SERVICE_CHECK);
  endtask

  task automatic run_frame(logic [39:0] list_base, logic [39:0] pool_base, int unsigned pool_chunks,
                           bit allow_cut, bit error_expected);
    service_list_base = list_base;
    service_pool_base = pool_base;
    service_pool_chunks = pool_chunks;
    service_allow_cut = allow_cut;
    service_error_expected = error_expected;
    call_service(SERVICE_RUN_FRAME);
  endtask

  // frame traffic
  task automatic feed_frame(logic [39:0] list_base, logic [39:0] pool_base, int unsigned pool_chunks);
    restart_feed();
    feed_enable = 1'b1;
    configure(list_base, pool_base, pool_chunks);
    start_frame(list_base, pool_base, pool_chunks);
  endtask

  task automatic finish_frame();
    flush_frame();
    wait_done(8000);
    feed_enable = 1'b0;
    check_frame(1'b0, 1'b0);
  endtask

  function automatic void steady_traffic(int unsigned latency);
    awready_percent = 100;
    wready_percent = 100;
    ready_pattern = 0;
    axi_block = 1'b0;
    response_latency = latency;
    response_jitter = 0;
    error_percent = 0;
    forced_errors = 0;
    gap_percent = 0;
  endfunction

  // resets
  task automatic reset_both();
    #0.05;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) hclk_step();
    hresetn = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.25);
    core_rst_n = 1'b1;
    core_release_edge = core_edge;
    start_pending = 1'b1;
    shown_known = 1'b1;
    shown_pool_used = 0;
    shown_empty_boxes = 0;
  endtask

  task automatic assert_core_reset(string when);
    core_rst_n = 1'b0;
    start_pending = 1'b1;
    command_watch = 1'b0;
    shown_known = 1'b1;
    shown_pool_used = 0;
    shown_empty_boxes = 0;
    #0.01;
    check_reset_outputs(when);
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period * 0.25);
    core_rst_n = 1'b1;
    core_release_edge = core_edge;
  endtask

  task automatic temperature_transfer(logic [9:0] value);
    logic [31:0] data;
    int unsigned polls;
    pic_tb_sensor_pkg::temp_value = value;
    pic_tb_sensor_pkg::temp_requests++;
    polls = 0;
    do begin
      repeat (2) hclk_step();
      ahb_read(REG_TEMPERATURE, data);
      polls++;
      if (polls > 200) begin
        fail($sformatf("TEMPERATURE reads %h, expected code %h with VALID", data, value));
        break;
      end
    end while (data !== {15'd0, 1'b1, 6'd0, value});
  endtask

  task automatic droop_pulse(int unsigned cycles);
    @(negedge core_clk);
    pic_tb_sensor_pkg::droop_request = 1'b1;
    repeat (cycles) @(negedge core_clk);
    pic_tb_sensor_pkg::droop_request = 1'b0;
  endtask

  // pipelined AHB-Lite transfers, each address phase in the data phase of the one before
  bit pipe_write [$];
  logic [7:0] pipe_offset [$];
  logic [31:0] pipe_data [$];
  logic [31:0] pipe_mask [$];
  logic [2:0] pipe_size [$];

  task automatic pipe_add(bit write, logic [7:0] offset, logic [31:0] data, logic [31:0] mask, logic [2:0] size = 3'd2);
    pipe_write.push_back(write);
    pipe_offset.push_back(offset);
    pipe_data.push_back(data);
    pipe_mask.push_back(mask);
    pipe_size.push_back(size);
  endtask

  task automatic ahb_pipeline(string what);
    int count;
    int next;
    int data_index;
    int cycles;
    int errors;
    bit ready;
    count = pipe_offset.size();
    next = 0;
    data_index = -1;
    cycles = 0;
    errors = 0;
    foreach (pipe_size[i]) begin
      errors += pipe_size[i] != 3'd2;
    end
    hclk_step();
    while (next < count || data_index >= 0) begin
      logic [31:0] upper;
      upper = random_word();
      if (next < count) begin
        hsel_q = 1'b1;
        haddr_q = {upper[23:0], pipe_offset[next]};
        htrans_q = (next != 0 && upper[31]) ? 2'd3 : 2'd2;
        hwrite_q = pipe_write[next];
        hsize_q = pipe_size[next];
      end else begin
        hsel_q = upper[30];
        haddr_q = {upper[23:0], 8'h08};
        htrans_q = 2'd0;
        hwrite_q = upper[29];
        hsize_q = 3'd2;
      end
      hwdata_q = (data_index >= 0 && pipe_write[data_index]) ? pipe_data[data_index] : random_word();
      #(hclk_period * 0.4);
      ready = ahb_hreadyout;
      if (data_index >= 0 && ready) begin
        if (ahb_hresp !== (pipe_size[data_index] != 3'd2)) begin
          fail($sformatf("%s: transfer %0d to %h of size %0d ended with HRESP %b", what, data_index,
                         pipe_offset[data_index], pipe_size[data_index], ahb_hresp));
        end
        if (!pipe_write[data_index] && pipe_size[data_index] == 3'd2
            && (ahb_hrdata & pipe_mask[data_index]) !== (pipe_data[data_index] & pipe_mask[data_index])) begin
          fail($sformatf("%s: transfer %0d reads %h from %h, expected %h under mask %h", what, data_index,
                         ahb_hrdata, pipe_offset[data_index], pipe_data[data_index], pipe_mask[data_index]));
        end
      end
      @(posedge hclk);
      #(hclk_period * 0.2);
      cycles++;
      if (data_index < 0 || ready) begin
        data_index = next < count ? next : -1;
        next++;
      end
      if (cycles > 4 * count + 8) begin
        fail($sformatf("%s: %0d transfers not done after %0d cycles", what, count, cycles));
        break;
      end
    end
    hsel_q = 1'b0;
    htrans_q = 2'd0;
    hwrite_q = 1'b0;
    // a non-word access takes the two-cycle ERROR response, every other one no wait state
    if (cycles != count + errors + 1) begin
      fail($sformatf("%s: %0d transfers took %0d cycles, expected %0d", what, count, cycles, count + errors + 1));
    end
    note($sformatf("%s: %0d pipelined transfers in %0d cycles", what, count, cycles));
    pipe_write.delete();
    pipe_offset.delete();
    pipe_data.delete();
    pipe_mask.delete();
    pipe_size.delete();
  endtask

  int unsigned sweep_refused = 0;
  int unsigned sweep_taken = 0;
  string sweep_map = "";

  // a command written at one offset from the core reset's assertion; afterwards BUSY is clear, the
  // command was either taken or refused, and after INIT a frame of empty lists completes
  task automatic command_at_core_reset(logic [31:0] command, real offset);
    logic [31:0] status;
    string what;
    what = $sformatf("%s with core_rst_n falling %0.2f ns from its write", command == COMMAND_START ? "START" : "FLUSH", offset);
    restart_feed();
    if (command == COMMAND_FLUSH) begin
      start_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    end
    command_taken = 1'b0;
    watched_command = command;
    command_watch = 1'b1;
    start_pending = 1'b0;
    fork
      ahb_write(REG_CONTROL, command);
      begin
        // the write acts at the edge that ends its data phase, one period after its address phase is taken
        do begin
          @(posedge hclk);
        end while (!(ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr[7:0] == REG_CONTROL && ahb_hready));
        #(hclk_period + offset);
        assert_core_reset(what);
      end
    join
    wait_status(STATUS_CORE_RESET, 1'b1, 100, what);
    repeat (4) @(posedge core_clk);
    release_core_reset();
    wait_status(STATUS_READY, 1'b1, 400, what);
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_FRAME_OPEN]) begin
      fail($sformatf("%s: STATUS %h after INIT, BUSY and FRAME_OPEN must be clear", what, status));
    end
    if (!status[STATUS_REFUSED] && !command_taken) begin
      fail($sformatf("%s: neither taken by the core nor refused", what));
    end
    sweep_refused += status[STATUS_REFUSED];
    sweep_taken += command_taken;
    sweep_map = {sweep_map, status[STATUS_REFUSED] ? (command_taken ? "B" : "R") : "T"};
    if (status[STATUS_REFUSED]) begin
      clear_refused();
    end
    start_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    flush_frame();
    wait_done(2000);
    check_frame(1'b0, 1'b0);
  endtask

  // the fall is swept from half an hclk period before the write to well past the core's acknowledge
  localparam int SWEEP_STEPS = 40;

  task automatic command_sweep();
    load_empty_frame(0);
    configure(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    for (int command = 0; command < 2; command++) begin
      sweep_map = "";
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        command_at_core_reset(command == 0 ? COMMAND_START : COMMAND_FLUSH, -1.25 + 0.25 * step);
      end
      note($sformatf("%s at core_rst_n falls from -1.25 ns in 0.25 ns steps (R refused, T taken, B both): %s",
                     command == 0 ? "START" : "FLUSH", sweep_map));
    end
    note($sformatf("command sweep across the core reset: %0d refused, %0d taken by the core", sweep_refused, sweep_taken));
  endtask

  // FLUSH across the end of a frame
  // Each frame has no primitive, so its flush makes 1,024 writes. The last response is released a swept
  // number of core cycles after a reference hclk edge, and a second FLUSH acts six hclk edges after that
  // edge, so the write meets every phase of the frame's end.
  // In zero-delay simulation FLUSHING and FRAME_OPEN pass their synchronizers on the same edge, so the
  // register file never sends this FLUSH and every write is refused at the bus. The sweep shows that
  // none is lost or taken twice, and that DONE, the counters and the lists are unchanged.
  localparam int DONE_SWEEP_STEPS = 24;

  task automatic flush_at_done(int unsigned step, ref string map);
    logic [31:0] status;
    realtime released;
    realtime written;
    string what;
    restart_feed();
    start_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    response_limit = responses_given + TILES - 1;
    flush_frame();
    while (!(responses_given == response_limit && response_due.size() == 1 && !bvalid_q)) begin
      @(posedge core_clk);
    end
    @(posedge hclk);
    released = 0.0;
    written = 0.0;
    fork
      begin
        repeat (step) @(posedge core_clk);
        @(negedge core_clk);
        response_limit = -1;
        released = $realtime;
      end
      begin
        repeat (3) hclk_step();
        ahb_write(REG_CONTROL, COMMAND_FLUSH);
        written = control_written;
      end
    join
    what = $sformatf("FLUSH written %0.3f ns after the release of the last response", written - released);
    read_status(status);
    if (status[STATUS_REFUSED]) begin
      map = {map, "R"};
    end else if (!status[STATUS_BUSY]) begin
      map = {map, "?"};
      fail($sformatf("%s: STATUS %h right after it, neither BUSY nor REFUSED", what, status));
    end else begin
      wait_status(STATUS_BUSY, 1'b0, 100, what);
      read_status(status);
      if (status[STATUS_REFUSED]) begin
        map = {map, "V"};
      end else if (status[STATUS_FLUSHING]) begin
        map = {map, "T"};
        fail($sformatf("%s: taken a second time in one frame, STATUS %h", what, status));
      end else begin
        map = {map, "L"};
        fail($sformatf("%s: sent, and lost once BUSY cleared, STATUS %h", what, status));
      end
    end
    note($sformatf("%s: %s", what, map.substr(map.len() - 1, map.len() - 1)));
    wait_done(2000);
    if (status[STATUS_REFUSED]) begin
      clear_refused();
    end
    check_frame(1'b0, 1'b0);
  endtask

  task automatic flush_done_sweep();
    string map;
    load_empty_frame(0);
    configure(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    map = "";
    for (int step = 0; step < DONE_SWEEP_STEPS; step++) begin
      flush_at_done(step, map);
    end
    note($sformatf("second FLUSH with the last response released 0 to %0d core cycles after the reference (R refused at the bus, V refused by the core, L lost, T taken): %s",
                   DONE_SWEEP_STEPS - 1, map));
  endtask

  // a frame of 16,392 pool chunks, so that POOL_USED reaches bit 14
  // each primitive covers tiles 0 to 3 and 32 to 35, one in every lane, and its indices are 256 apart,
  // so every index is an escape and each entry adds 102 bits
  localparam int LONG_PRIMS = 81000;
  localparam int LONG_POOL_CHUNKS = 20000;

  function automatic logic [159:0] escape_primitive(int unsigned number);
    logic [159:0] prim;
    prim = '0;
    for (int index = 0; index < 3; index++) begin
      prim[32*index +: 32] = 32'((3 * number + index + 1) * 256);
    end
    prim[115:96] = {5'd1, 5'd3, 5'd0, 5'd0};
    return prim;
  endfunction

  function automatic bit long_tile(int tile);
    return (tile < 4) || (tile >= 32 && tile < 36);
  endfunction

  // the eight lists are equal, and the bench packs their words itself
  logic [63:0] long_words [$];

  function automatic void pack_long_list(int unsigned primitives);
    logic [63:0] partial;
    int unsigned fill;
    long_words.delete();
    partial = '0;
    fill = 0;
    for (int unsigned number = 0; number < primitives; number++) begin
      for (int index = 0; index < 3; index++) begin
        logic [33:0] code;
        logic [127:0] merged;
        code = {32'((3 * number + index + 1) * 256), 2'd2};
        merged = 128'(partial) | (128'(code) << fill);
        if (fill + 34 < 64) begin
          partial = merged[63:0];
          fill += 34;
        end else begin
          long_words.push_back(merged[63:0]);
          partial = merged[127:64];
          fill = fill + 34 - 64;
        end
      end
    end
    long_words.push_back(partial | (64'd3 << fill));
  endfunction

  function automatic int unsigned long_chunk_words(int unsigned list_chunk);
    int unsigned first;
    first = list_chunk * CHUNK_DATA_WORDS;
    if (first >= long_words.size()) begin
      return 0;
    end
    return long_words.size() - first < CHUNK_DATA_WORDS ? long_words.size() - first : CHUNK_DATA_WORDS;
  endfunction

  function automatic logic [63:0] long_chunk_sum(int unsigned list_chunk);
    logic [63:0] sum;
    sum = '0;
    for (int unsigned offset = 0; offset < long_chunk_words(list_chunk); offset++) begin
      sum += pool_term(long_words[list_chunk * CHUNK_DATA_WORDS + offset], 6'(offset));
    end
    return sum;
  endfunction

  // a chunk with no word has no entry
  function automatic bit long_chunk_matches(logic [39:0] chunk, int unsigned list_chunk);
    if (!pool_chunk_sum.exists(chunk[39:9])) begin
      return long_chunk_words(list_chunk) == 0;
    end
    return pool_chunk_words[chunk[39:9]] == long_chunk_words(list_chunk)
           && pool_chunk_sum[chunk[39:9]] == long_chunk_sum(list_chunk);
  endfunction

  task automatic long_frame();
    int unsigned chunks;
    int unsigned expected_words;
    int unsigned primitives;
    int unsigned mismatches;
    bit chain_broken;
    bit sum_reported;
    bit chunk_taken [logic [39:0]];
    if (!$value$plusargs("long_prims=%d", primitives)) begin
      primitives = LONG_PRIMS;
    end
    prim_count = primitives;
    synthetic_empty = 1'b0;
    synthetic_escape = 1'b1;
    expected_entries = 8 * primitives;
    expected_empty_boxes = 0;
    pack_long_list(primitives);
    store_pool_sum = 1'b1;
    chunks = long_words.size() / CHUNK_DATA_WORDS;
    expected_pool_chunks = 8 * chunks;
    note($sformatf("long frame: %0d primitives on tiles 0 to 3 and 32 to 35, %0d words and %0d pool chunks a tile",
                   primitives, long_words.size(), chunks));
    feed_frame(LIST_BASE, POOL_BASE, LONG_POOL_CHUNKS);
    wait_all_accepted(primitives * 8 + 20000);
    flush_frame();
    wait_done(8000);
    feed_enable = 1'b0;
    synthetic_escape = 1'b0;

    // the first chunks word by word, then the link chains with each pool chunk's sum and word count
    links_found = 0;
    mismatches = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      logic [39:0] chunk;
      int unsigned length;
      chunk = frame_list_base + 40'(tile * CHUNK_BYTES);
      length = long_tile(tile) ? long_words.size() : 1;
      for (int unsigned position = 0; position < length && position < CHUNK_DATA_WORDS; position++) begin
        logic [36:0] key;
        logic [63:0] expected;
        key = chunk[39:3] + 37'(position);
        expected = long_tile(tile) ? long_words[position] : END_OF_LIST_WORD;
        if (!memory.exists(key) || memory[key] !== expected) begin
          fail($sformatf("tile %0d word %0d of %0d: expected %h, %s", tile, position, length, expected,
                         memory.exists(key) ? $sformatf("got %h", memory[key]) : "not written"));
          mismatches++;
          break;
        end
      end
      // a chunk whose sum is wrong is reported once, and its tile's chain is still followed
      chain_broken = 1'b0;
      sum_reported = 1'b0;
      for (int unsigned number = 0; number < length / CHUNK_DATA_WORDS; number++) begin
        logic [63:0] link;
        logic [36:0] key;
        key = chunk[39:3] + 37'(CHUNK_DATA_WORDS);
        link = memory.exists(key) ? memory[key] : NULL_LINK;
        if (link[63:40] != 24'd0 || link[8:0] != 9'd0 || link[39:0] < frame_pool_base
            || link[39:0] >= frame_pool_base + 40'(frame_pool_chunks) * 40'(CHUNK_BYTES)
            || chunk_taken.exists(link[39:0])) begin
          fail($sformatf("tile %0d: link %0d of %0d is %h, not a free pool chunk", tile, number, length / CHUNK_DATA_WORDS, link));
          mismatches++;
          chain_broken = 1'b1;
          break;
        end
        chunk_taken[link[39:0]] = 1'b1;
        links_found++;
        chunk = link[39:0];
        if (!long_chunk_matches(chunk, number + 1) && !sum_reported) begin
          fail($sformatf("tile %0d: pool chunk %h, the list's chunk %0d, holds %0d words with sum %h, expected %0d words with sum %h",
                         tile, chunk, number + 1, pool_chunk_words.exists(chunk[39:9]) ? pool_chunk_words[chunk[39:9]] : 0,
                         pool_chunk_sum.exists(chunk[39:9]) ? pool_chunk_sum[chunk[39:9]] : 64'd0,
                         long_chunk_words(number + 1), long_chunk_sum(number + 1)));
          mismatches++;
          sum_reported = 1'b1;
        end
      end
      if (!chain_broken && memory.exists(chunk[39:3] + 37'(CHUNK_DATA_WORDS))) begin
        fail($sformatf("tile %0d: a link written in chunk %h after the last one expected", tile, chunk));
        mismatches++;
      end
    end
    expected_words = 8 * long_words.size() + (TILES - 8) + expected_pool_chunks;
    note($sformatf("long frame: %0d primitives, %0d words written, %0d expected, %0d pool links, %0d expected, %0d tiles with a mismatch",
                   primitives, words_stored, expected_words, links_found, expected_pool_chunks, mismatches));
    if (words_stored != expected_words) begin
      fail($sformatf("long frame: %0d words written, expected %0d", words_stored, expected_words));
    end
    if (links_found != expected_pool_chunks) begin
      fail($sformatf("long frame: %0d pool links, expected %0d", links_found, expected_pool_chunks));
    end
    check_counters_body(1'b0, 1'b0);
    store_pool_sum = 1'b0;
  endtask

  // the core reset is held while the registers are written, and START is written during INIT
  task automatic start_during_init(logic [39:0] list_base, logic [39:0] pool_base, int unsigned pool_chunks);
    logic [31:0] status;
    #0.05;
    assert_core_reset("at the start of the INIT test");
    hresetn = 1'b0;
    repeat (8) hclk_step();
    hresetn = 1'b1;
    repeat (4) hclk_step();
    configure(list_base, pool_base, pool_chunks);
    ahb_expect(REG_STATUS, 32'hffff_ffff, status_bit(STATUS_CORE_RESET), "STATUS with the core reset held");
    release_core_reset();
    wait_status(STATUS_CORE_RESET, 1'b0, 200, "after the core reset");
    read_status(status);
    if (status[STATUS_READY]) begin
      fail("INIT had ended before START could be written");
    end
    begin_frame(list_base, pool_base, pool_chunks);
    ahb_write(REG_CONTROL, COMMAND_START);
    start_pending = 1'b0;
    note($sformatf("START written during INIT, %0d cycles after the core reset", core_edge - core_release_edge));
    start_taken_check();
    note($sformatf("START seen taken %0d cycles after the core reset", core_edge - core_release_edge));
  endtask

  // tests
  task automatic test_workload();
    load_case("workload");
    reset_both();
    run_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE, 1'b0, 1'b0);
    begin
      real rate;
      longint cycles;
      cycles = last_handshake_edge - first_handshake_edge + 1;
      rate = real'(entries_issued) / real'(cycles);
      note($sformatf("%0d entries from %0d primitives in %0d cycles, %0d refused edges, %0d writes, at most %0d outstanding",
                     entries_issued, accepted, cycles, refused_edges, writes_accepted, max_outstanding));
      $display("FIGURE entries_per_cycle %0.3f", rate);
      if (rate < 7.9) begin
        fail($sformatf("entries_per_cycle %0.3f is below the goal of 7.9", rate));
      end
    end
    expect_refused(COMMAND_FLUSH, "FLUSH with no frame open");
    restart_feed();
    feed_enable = 1'b1;
    repeat (64) @(posedge core_clk);
  endtask

  task automatic test_droop();
    load_case("droop");
    reset_both();
    feed_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    temperature_transfer(10'h2a5);

    // The lanes are measured when their probes are compiled in, and must be when +droop_lanes is
    // given. Sign-off's bench has no probes and takes the figure at the walker alone.
    lanes_measured = $test$plusargs("droop_lanes");
    foreach (pic_top_tb_lanes_pkg::probes[part]) begin
      if (pic_top_tb_lanes_pkg::probes[part] != 0) begin
        lanes_measured = 1'b1;
      end
    end
    if (pic_top_tb_lanes_pkg::unplaced.size() != 0) begin
      lanes_measured = 1'b1;
    end
    if (lanes_measured) begin
      foreach (pic_top_tb_lanes_pkg::probes[part]) begin
        if (pic_top_tb_lanes_pkg::probes[part] != 1) begin
          fail($sformatf("the lanes of u_part%0d are watched by %0d probes, expected 1", part, pic_top_tb_lanes_pkg::probes[part]));
        end
      end
      foreach (pic_top_tb_lanes_pkg::unplaced[i]) begin
        fail($sformatf("lane probe %s is not under a partition u_part0 to u_part3", pic_top_tb_lanes_pkg::unplaced[i]));
      end
    end else begin
      note("no lane probes: the droop figure is taken at the walker alone");
    end

    // mid-traffic, measured
    wait_accepted(prim_count / 5);
    droop_measure = 1'b1;
    droop_pulse(24);
    repeat (12) @(posedge core_clk);
    droop_measure = 1'b0;
    note($sformatf("walker: prim_ready fell %0d edges after the alert rose, rose %0d edges after it fell",
                   droop_latency, droop_release_latency));
    begin
      int figure;
      figure = droop_latency;
      if (lanes_measured) begin
        for (int lane = 0; lane < DROOP_LANES; lane++) begin
          note($sformatf("lane %0d (u_part%0d g_lane[%0d]): gated clock stopped at edge %0d, pulsed again %0d edges after the alert fell",
                         lane, lane / 2, lane % 2, lane_latency[lane], lane_release_latency[lane]));
          if (lane_latency[lane] < 0 || !lane_ran_at_launch[lane] || figure < 0) begin
            figure = -1;
          end else if (lane_latency[lane] > figure) begin
            figure = lane_latency[lane];
          end
        end
      end
      $display("FIGURE droop_latency_cycles %0d", figure);
    end
    if (droop_latency != 4) begin
      fail($sformatf("droop latency at the walker %0d cycles, expected 4", droop_latency));
    end
    if (droop_release_latency != 4) begin
      fail($sformatf("stall release latency at the walker %0d cycles, expected 4", droop_release_latency));
    end
    for (int lane = 0; lanes_measured && lane < DROOP_LANES; lane++) begin
      if (!lane_ran_at_launch[lane]) begin
        fail($sformatf("lane %0d (u_part%0d g_lane[%0d]): gated clock did not pulse at the alert's launch edge", lane, lane / 2, lane % 2));
      end
      if (lane_latency[lane] != 4) begin
        fail($sformatf("lane %0d (u_part%0d g_lane[%0d]): droop latency %0d cycles, expected 4", lane, lane / 2, lane % 2, lane_latency[lane]));
      end
      if (lane_release_latency[lane] != 4) begin
        fail($sformatf("lane %0d (u_part%0d g_lane[%0d]): stall release latency %0d cycles, expected 4",
                       lane, lane / 2, lane % 2, lane_release_latency[lane]));
      end
    end

    // short alerts
    for (int pulse = 1; pulse <= 6; pulse++) begin
      repeat (random_range(5, 40)) @(posedge core_clk);
      droop_pulse(pulse);
    end

    // during a hold forced by write back-pressure
    wait_accepted(prim_count / 2);
    axi_block = 1'b1;
    begin
      int unsigned waited;
      waited = 0;
      while (refused_run < 32) begin
        @(posedge core_clk);
        waited++;
        if (waited > 20000) begin
          fail("no hold while the write channels were blocked");
          break;
        end
      end
    end
    note($sformatf("hold engaged, %0d writes outstanding", outstanding));
    fork
      droop_pulse(60);
      begin
        repeat (30) @(posedge core_clk);
        axi_block = 1'b0;
      end
    join

    // during the flush
    wait_all_accepted(prim_count * 160 + 20000);
    flush_frame();
    fork
      droop_pulse(80);
      begin
        repeat (2) hclk_step();
        ahb_expect(REG_STATUS, status_bit(STATUS_FLUSHING) | status_bit(STATUS_DONE),
                   status_bit(STATUS_FLUSHING), "STATUS during the flush");
      end
    join
    wait_done(4000);
    feed_enable = 1'b0;
    check_frame(1'b0, 1'b0);
  endtask

  task automatic test_random(int unsigned seed);
    load_case(seed % 2 == 1 ? "random_a" : "random_b");
    reset_both();
    gap_percent = 30;
    gap_max = 6;
    awready_percent = 70;
    wready_percent = 65;
    response_latency = 8;
    response_jitter = 120;
    feed_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);

    // register writes during the frame change only the next frame
    wait_accepted(prim_count / 3);
    ahb_write(REG_LIST_BASE_LO, 32'h0000_2000);
    ahb_write(REG_LIST_BASE_HI, 32'h0000_0001);
    ahb_write(REG_POOL_BASE_LO, 32'h0004_0000);
    ahb_write(REG_POOL_CHUNKS, 32'h0000_0001);
    expect_refused(COMMAND_START, "START with a frame open");

    // blocked write channels for a while
    wait_accepted(prim_count * 2 / 3);
    axi_block = 1'b1;
    repeat (random_range(200, 600)) @(posedge core_clk);
    axi_block = 1'b0;

    wait_all_accepted(prim_count * 300 + 20000);
    finish_frame();
    ahb_expect(REG_LIST_BASE_LO, 32'hffff_ffff, 32'h0000_2000, "LIST_BASE_LO written during the frame");
  endtask

  task automatic test_escapes();
    load_case("escapes");
    reset_both();
    feed_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    while (accepted < prim_count) begin
      axi_block = 1'b1;
      repeat (random_range(100, 300)) @(posedge core_clk);
      axi_block = 1'b0;
      awready_percent = random_range(40, 100);
      wready_percent = awready_percent;
      repeat (random_range(50, 200)) @(posedge core_clk);
    end
    awready_percent = 100;
    wready_percent = 100;
    finish_frame();
    note($sformatf("%0d refused edges, longest run %0d", refused_edges, longest_refused_run));
    if (longest_refused_run < 16) begin
      fail("the hold never engaged under write back-pressure");
    end
  endtask

  task automatic test_evenq();
    load_case("evenq");
    restart_feed();
    feed_enable = 1'b1;
    start_during_init(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    // ready on every other cycle pops half a beat a cycle, less than this workload pushes, so beats
    // stay queued while pops go on and at an even occupancy the pop and the waiting push need one
    // macro; short spells of other patterns drain the queue, so low even occupancies recur
    while (accepted < prim_count) begin
      ready_pattern = 4;
      repeat (random_range(60, 200)) @(posedge core_clk);
      ready_pattern = random_chance(50) ? 0 : random_range(1, 5);
      repeat (random_range(20, 60)) @(posedge core_clk);
    end
    ready_pattern = 0;
    finish_frame();
  endtask

  task automatic test_axierr();
    load_case("reset");
    reset_both();
    forced_errors = 2;
    error_percent = 3;
    run_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE, 1'b0, 1'b1);
    note($sformatf("%0d error responses given", error_responses));

    // the next START clears the error
    error_percent = 0;
    restart_feed();
    feed_enable = 1'b1;
    start_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    repeat (20) hclk_step();
    ahb_expect(REG_STATUS, status_bit(STATUS_AXI_ERROR) | status_bit(STATUS_DONE), 32'd0, "AXI_ERROR and DONE after START");
    wait_all_accepted(prim_count * 300 + 20000);
    finish_frame();
  endtask

  task automatic test_flush();
    load_case("flush");
    reset_both();
    feed_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    while (accepted < prim_count) begin
      #(hclk_period * 0.1);
    end
    hclk_step();
    send_flush();
    expect_refused(COMMAND_FLUSH, "FLUSH while the FLUSH is outstanding");
    expect_refused(COMMAND_START, "START while the FLUSH is outstanding");
    flush_taken_check();
    expect_refused(COMMAND_FLUSH, "FLUSH during the flush");
    expect_refused(COMMAND_START, "START during the flush");
    wait_done(8000);
    feed_enable = 1'b0;
    check_frame(1'b0, 1'b0);

    flush_done_sweep();
  endtask

  task automatic test_pool();
    int unsigned small_pool;
    load_case("pool");
    reset_both();
    small_pool = expected_pool_chunks / 2;
    if (small_pool == 0) begin
      fail("case pool needs no pool chunks");
      small_pool = 1;
    end
    run_frame(LIST_BASE, POOL_BASE, small_pool, 1'b1, 1'b0);
    if (cut_tiles == 0) begin
      fail($sformatf("no list was cut with a pool of %0d of the %0d chunks needed", small_pool, expected_pool_chunks));
    end
    if (links_found != small_pool) begin
      fail($sformatf("%0d pool links written, expected %0d", links_found, small_pool));
    end

    // the next frame with a full pool is not cut
    run_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE, 1'b0, 1'b0);

    // with no pool chunk no list goes beyond its first chunk
    run_frame(LIST_BASE, POOL_BASE, 0, 1'b1, 1'b0);
    if (links_found != 0 || cut_tiles == 0) begin
      fail($sformatf("pool of 0 chunks: %0d pool links and %0d cut lists", links_found, cut_tiles));
    end

    long_frame();
  endtask

  task automatic core_reset_in_traffic();
    int unsigned tries;
    bit with_write;
    tries = 0;
    with_write = 1'b0;
    forever begin
      @(posedge core_clk);
      #(core_period - 0.3);
      tries++;
      if (prim_valid && prim_ready && axi_awvalid && axi_awready) begin
        with_write = 1'b1;
        break;
      end
      if (tries > 3000 && prim_valid && prim_ready) begin
        break;
      end
    end
    begin
      int unsigned open_writes;
      open_writes = outstanding;
      assert_core_reset("right after core_rst_n fell");
      note($sformatf("core reset asserted with a primitive handshake pending%s, %0d writes open",
                     with_write ? ", and a write address handshake" : ", but no write address", open_writes));
      if (!with_write || open_writes == 0) begin
        fail("the core reset in traffic found no write open");
      end
    end
  endtask

  task automatic check_core_reset_view();
    logic [31:0] status;
    wait_status(STATUS_CORE_RESET, 1'b1, 100, "during the core reset");
    read_status(status);
    if ((status & 32'h0000_063e) != 0) begin
      fail($sformatf("STATUS %h during the core reset: bits 1 to 5, 9 and 10 must read 0", status));
    end
    ahb_expect(REG_POOL_USED, 32'hffff_ffff, 32'd0, "POOL_USED during the core reset");
    ahb_expect(REG_EMPTY_BOXES, 32'hffff_ffff, 32'd0, "EMPTY_BOXES during the core reset");
  endtask

  task automatic start_reset_case(logic [9:0] temperature);
    load_case("reset");
    reset_both();
    gap_percent = 10;
    gap_max = 3;
    feed_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    temperature_transfer(temperature);
  endtask

  task automatic test_core_reset();
    start_reset_case(10'h155);

    // mid-traffic after one command and one temperature code
    wait_accepted(prim_count * 2 / 5);
    core_reset_in_traffic();
    restart_feed();
    check_core_reset_view();
    expect_refused(COMMAND_START, "START during the core reset");
    ahb_expect(REG_TEMPERATURE, 32'hffff_ffff, {15'd0, 1'b1, 6'd0, 10'h155}, "TEMPERATURE during the core reset");
    release_core_reset();
    wait_status(STATUS_READY, 1'b1, 400, "after the core reset");
    ahb_expect(REG_TEMPERATURE, 32'hffff_ffff, {15'd0, 1'b1, 6'd0, 10'h155}, "TEMPERATURE after the core reset");
    ahb_expect(REG_LIST_BASE_LO, 32'hffff_ffff, {LIST_BASE[31:9], 9'd0}, "LIST_BASE_LO after the core reset");
    run_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE, 1'b0, 1'b0);
    temperature_transfer(10'h0f0);

    // idle after two commands and two codes, with a START still outstanding
    feed_enable = 1'b0;
    start_pending = 1'b0;
    ahb_write(REG_CONTROL, COMMAND_START);
    assert_core_reset("right after core_rst_n fell in IDLE");
    restart_feed();
    feed_enable = 1'b1;
    check_core_reset_view();
    repeat (10) @(posedge core_clk);
    release_core_reset();
    wait_status(STATUS_READY, 1'b1, 400, "after the second core reset");
    ahb_expect(REG_STATUS, status_bit(STATUS_REFUSED) | status_bit(STATUS_FRAME_OPEN),
               status_bit(STATUS_REFUSED), "START dropped by the core reset");
    clear_refused();
    repeat (100) @(posedge core_clk);
    run_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE, 1'b0, 1'b0);
    temperature_transfer(10'h3c3);

    command_sweep();
  endtask

  task automatic hreset_fall(string when);
    hresetn = 1'b0;
    shown_known = 1'b0;
    #0.01;
    if (ahb_hreadyout !== 1'b0) begin
      fail($sformatf("ahb_hreadyout high right after hresetn fell %s", when));
    end
  endtask

  task automatic hreset_pulse(string when, bit running);
    int unsigned accepted_before;
    hclk_step();
    #(hclk_period * 0.3);
    hreset_fall(when);
    accepted_before = accepted;
    repeat (12) hclk_step();
    note($sformatf("%0d primitives accepted during the fabric reset %s", accepted - accepted_before, when));
    if (running && accepted == accepted_before) begin
      fail("no primitive accepted during the fabric reset in RUN");
    end
  endtask

  task automatic release_hreset_with_write(logic [7:0] offset, logic [31:0] data, logic [31:0] mask);
    logic [31:0] unused;
    bit error;
    int unsigned waits;
    hresetn = 1'b1;
    ahb_transfer(1'b1, offset, data, 3'd2, 1'b1, unused, error, waits);
    if (error) begin
      fail("write in the first cycle after hresetn got ERROR");
    end
    note($sformatf("write in the first cycle after hresetn took %0d wait states", waits));
    if (waits == 0) begin
      fail("write in the first cycle after hresetn got no wait state while the register file was still in reset");
    end
    ahb_expect(offset, 32'hffff_ffff, data & mask, "register written in the first cycle after hresetn");
  endtask

  int unsigned first_writes = 0;

  function automatic string access_name(bit write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  // an access in the first cycle after hresetn rises, at a given point of the hclk period, is
  // performed on the reset values once the internal reset ends
  task automatic first_cycle_access(int kind, real offset);
    logic [31:0] data;
    logic [31:0] expected;
    logic [7:0] offset_register;
    bit write;
    bit error;
    int unsigned waits;
    string what;
    hclk_step();
    hresetn = 1'b0;
    shown_known = 1'b0;
    repeat (4) hclk_step();
    @(posedge hclk);
    #(offset);
    hresetn = 1'b1;
    write = 1'b0;
    case (kind)
      0: begin
        write = 1'b1;
        offset_register = REG_LIST_BASE_LO;
        first_writes++;
        expected = 32'h8642_0000 + 32'(first_writes) * 32'h200;
      end
      1: begin
        offset_register = REG_POOL_CHUNKS;
        expected = 32'd0;
      end
      2: begin
        offset_register = REG_EMPTY_BOXES;
        expected = 32'd0;
      end
      default: begin
        offset_register = REG_STATUS;
        expected = status_bit(STATUS_READY) | status_bit(STATUS_DONE);
      end
    endcase
    what = $sformatf("%s of %h in the first cycle after hresetn rose %0.3f ns after hclk", access_name(write), offset_register, offset);
    ahb_transfer(write, offset_register, expected, 3'd2, 1'b1, data, error, waits);
    if (error || waits < 1 || waits > 2) begin
      fail($sformatf("%s: ERROR %b, %0d wait states, expected OKAY after 1 or 2", what, error, waits));
    end
    if (write) begin
      ahb_expect(offset_register, 32'hffff_ffff, expected, what);
    end else if (data !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, data, expected));
    end

    // the counters are copied again once DONE is seen
    ahb_expect(REG_EMPTY_BOXES, 32'hffff_ffff, expected_empty_boxes, {"EMPTY_BOXES after ", what});
    ahb_expect(REG_POOL_USED, 32'hffff_ffff, links_found, {"POOL_USED after ", what});
  endtask

  task automatic test_hreset();
    start_reset_case(10'h1e1);

    // during RUN after one command and one code
    wait_accepted(prim_count / 3);
    hreset_pulse("during RUN", 1'b1);
    release_hreset_with_write(REG_LIST_BASE_LO, 32'h7654_3210, 32'hffff_fe00);
    ahb_expect(REG_LIST_BASE_HI, 32'hffff_ffff, 32'd0, "LIST_BASE_HI after hresetn");
    ahb_expect(REG_POOL_CHUNKS, 32'hffff_ffff, 32'd0, "POOL_CHUNKS after hresetn");
    ahb_expect(REG_TEMPERATURE, 32'hffff_ffff, 32'd0, "TEMPERATURE after hresetn");
    ahb_expect(REG_STATUS, 32'hffff_ffff, status_bit(STATUS_FRAME_OPEN), "STATUS after hresetn during RUN");
    temperature_transfer(10'h2d2);
    wait_all_accepted(prim_count * 300 + 20000);
    finish_frame();

    // idle after two commands and two codes
    hreset_pulse("in IDLE", 1'b0);
    release_hreset_with_write(REG_POOL_CHUNKS, 32'h00ab_cdef, 32'h00ff_ffff);
    ahb_expect(REG_STATUS, 32'hffff_ffff, status_bit(STATUS_READY) | status_bit(STATUS_DONE), "STATUS after hresetn in IDLE");

    // a flush in progress completes across the fabric reset
    feed_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    wait_all_accepted(prim_count * 300 + 20000);
    flush_frame();
    hreset_pulse("during the flush", 1'b0);
    release_hreset_with_write(REG_LIST_BASE_HI, 32'h0000_00c3, 32'h0000_00ff);
    wait_done(8000);
    feed_enable = 1'b0;
    check_frame(1'b0, 1'b0);
    temperature_transfer(10'h0a0);

    for (int step = 0; step < 8; step++) begin
      first_cycle_access(step % 4, hclk_period * (0.05 + 0.125 * step));
    end
  endtask

  // counted on the net, so that a pulse between two samples is seen
  int unsigned ready_rises = 0;

  always @(posedge ahb_hreadyout) begin
    ready_rises++;
  end

  // ahb_hreadyout, low since hresetn fell, must rise once, when the internal reset ends at the
  // second or third hclk edge after the release
  task automatic hreset_release(string what, int unsigned rises_before);
    int unsigned edges;
    hresetn = 1'b1;
    edges = 0;
    while (ahb_hreadyout !== 1'b1 && edges < 4) begin
      hclk_step();
      edges++;
    end
    if (edges < 2 || edges > 3 || ready_rises != rises_before + 1) begin
      fail($sformatf("%s: ahb_hreadyout %b %0d hclk edges after hresetn rose, %0d rises since it fell, expected one rise at the second or third edge",
                     what, ahb_hreadyout, edges, ready_rises - rises_before));
    end
  endtask

  // a write whose data phase hresetn meets is extended and performed when the internal reset ends
  task automatic hreset_in_data_phase(logic [31:0] value);
    logic [31:0] unused;
    bit error;
    int unsigned waits;
    int unsigned rises_before;
    string what;
    what = "case 1, write to POOL_CHUNKS with hresetn falling in its data phase";
    rises_before = ready_rises;
    fork
      ahb_transfer(1'b1, REG_POOL_CHUNKS, value, 3'd2, 1'b0, unused, error, waits);
      begin
        do begin
          @(posedge hclk);
        end while (!(ahb_hsel && ahb_htrans[1] && ahb_hready));
        // before the master samples the ready of this data phase
        #(hclk_period * 0.1);
        hreset_fall("in the data phase of case 1");
        repeat (10) hclk_step();
        #(hclk_period * 0.3);
        hreset_release(what, rises_before);
      end
    join
    note($sformatf("%s: %0d wait states", what, waits));
    if (error) begin
      fail($sformatf("%s: got ERROR", what));
    end
    ahb_expect(REG_POOL_CHUNKS, 32'h00ff_ffff, value, what);
  endtask

  // a write whose address phase is taken during hresetn, at a given hclk edge before its release,
  // is extended and performed when the internal reset ends
  task automatic hreset_in_address_phase(int unsigned edge_before, logic [31:0] value);
    string edge_names [4] = '{"last", "second last", "third last", "fourth last"};
    logic [31:0] unused;
    bit error;
    int unsigned waits;
    int unsigned rises_before;
    string edge_name;
    string what;
    edge_name = edge_names[edge_before - 1];
    what = $sformatf("case 2, write to POOL_CHUNKS with its address phase at the %s hclk edge before hresetn rose", edge_name);
    ahb_write(REG_POOL_CHUNKS, 32'd0);
    ahb_expect(REG_POOL_CHUNKS, 32'h00ff_ffff, 32'd0, {what, ", cleared before"});
    rises_before = ready_rises;
    hreset_pulse({"for case 2 at the ", edge_name, " edge"}, 1'b0);
    fork
      ahb_transfer(1'b1, REG_POOL_CHUNKS, value, 3'd2, 1'b1, unused, error, waits);
      begin
        @(posedge hclk);
        if (!(ahb_hsel && ahb_htrans[1] && ahb_hready && !hresetn)) begin
          fail($sformatf("%s: address phase not taken with HREADY high during hresetn", what));
        end
        repeat (edge_before - 1) @(posedge hclk);
        #(hclk_period * 0.5);
        hreset_release(what, rises_before);
      end
    join
    note($sformatf("%s: %0d wait states", what, waits));
    if (error || waits == 0) begin
      fail($sformatf("%s: ERROR %b after %0d wait states, expected OKAY after at least one", what, error, waits));
    end
    ahb_expect(REG_POOL_CHUNKS, 32'h00ff_ffff, value, what);
  endtask

  task automatic test_hreset_bus();
    reset_both();
    wait_status(STATUS_READY, 1'b1, 400, "after the resets");
    hreset_in_data_phase(32'h96a5_c3e1);
    for (int unsigned edge_before = 1; edge_before <= 4; edge_before++) begin
      hreset_in_address_phase(edge_before, {8'h5a, 8'(edge_before), 16'h3c96});
    end
  endtask

  task automatic test_samebin();
    logic [31:0] data;
    bit error;
    int unsigned waits;
    load_case("samebin");
    reset_both();
    wait_status(STATUS_CORE_RESET, 1'b0, 200, "after reset");

    // reset values and unmapped offsets
    ahb_expect(REG_STATUS, 32'hffff_fffb, 32'd0, "STATUS after reset");
    ahb_expect(REG_LIST_BASE_LO, 32'hffff_ffff, 32'd0, "LIST_BASE_LO after reset");
    ahb_expect(REG_LIST_BASE_HI, 32'hffff_ffff, 32'd0, "LIST_BASE_HI after reset");
    ahb_expect(REG_POOL_BASE_LO, 32'hffff_ffff, 32'd0, "POOL_BASE_LO after reset");
    ahb_expect(REG_POOL_BASE_HI, 32'hffff_ffff, 32'd0, "POOL_BASE_HI after reset");
    ahb_expect(REG_POOL_CHUNKS, 32'hffff_ffff, 32'd0, "POOL_CHUNKS after reset");
    ahb_expect(REG_POOL_USED, 32'hffff_ffff, 32'd0, "POOL_USED after reset");
    ahb_expect(REG_EMPTY_BOXES, 32'hffff_ffff, 32'd0, "EMPTY_BOXES after reset");
    ahb_expect(REG_TEMPERATURE, 32'hffff_ffff, 32'd0, "TEMPERATURE after reset");

    // back to back, each read right after the write it must see
    pipe_add(1'b1, REG_LIST_BASE_LO, 32'h1234_5fff, 32'd0);
    pipe_add(1'b0, REG_LIST_BASE_LO, 32'h1234_5e00, 32'hffff_ffff);
    pipe_add(1'b1, REG_POOL_CHUNKS, 32'hffab_cdef, 32'd0);
    pipe_add(1'b1, REG_POOL_BASE_HI, 32'h0000_015a, 32'd0);
    pipe_add(1'b0, REG_POOL_CHUNKS, 32'h00ab_cdef, 32'hffff_ffff);
    pipe_add(1'b0, REG_POOL_BASE_HI, 32'h0000_005a, 32'hffff_ffff);
    pipe_add(1'b1, REG_CONTROL, COMMAND_FLUSH, 32'd0);
    pipe_add(1'b0, REG_STATUS, status_bit(STATUS_REFUSED), status_bit(STATUS_REFUSED) | status_bit(STATUS_BUSY));
    pipe_add(1'b1, REG_STATUS, status_bit(STATUS_REFUSED), 32'd0);
    pipe_add(1'b0, REG_STATUS, 32'd0, status_bit(STATUS_REFUSED) | status_bit(STATUS_BUSY));
    pipe_add(1'b1, 8'h44, 32'hffff_ffff, 32'd0);
    pipe_add(1'b0, 8'h44, 32'd0, 32'hffff_ffff);
    pipe_add(1'b1, REG_POOL_CHUNKS, 32'h0000_0077, 32'd0, 3'd1);
    pipe_add(1'b0, REG_POOL_CHUNKS, 32'h00ab_cdef, 32'hffff_ffff);
    pipe_add(1'b0, REG_POOL_CHUNKS, 32'h0, 32'hffff_ffff, 3'd0);
    pipe_add(1'b1, REG_POOL_CHUNKS, 32'h0000_0066, 32'd0, 3'd2);
    pipe_add(1'b0, REG_POOL_CHUNKS, 32'h0000_0066, 32'hffff_ffff);
    pipe_add(1'b0, REG_EMPTY_BOXES, 32'd0, 32'hffff_ffff);
    pipe_add(1'b0, REG_LIST_BASE_LO, 32'h1234_5e00, 32'hffff_ffff);
    ahb_pipeline("register transfers back to back");

    ahb_write(8'h40, 32'hdead_beef);
    ahb_expect(8'h40, 32'hffff_ffff, 32'd0, "unmapped offset 0x40");
    ahb_write(8'hfc, 32'hdead_beef);
    ahb_expect(8'hfc, 32'hffff_ffff, 32'd0, "unmapped offset 0xfc");
    ahb_write(REG_POOL_USED, 32'h1234);
    ahb_expect(REG_POOL_USED, 32'hffff_ffff, 32'd0, "POOL_USED after a write");
    ahb_expect(REG_CONTROL, 32'hffff_ffff, 32'd0, "CONTROL read");

    // non-word accesses get ERROR and have no effect
    ahb_write(REG_POOL_CHUNKS, 32'h0000_0100);
    for (int size = 0; size < 2; size++) begin
      ahb_transfer(1'b1, REG_POOL_CHUNKS, 32'h00ff_ffff, 3'(size), 1'b0, data, error, waits);
      if (!error) begin
        fail($sformatf("write of size %0d got no ERROR", size));
      end
      ahb_transfer(1'b0, REG_POOL_CHUNKS, 32'd0, 3'(size), 1'b0, data, error, waits);
      if (!error) begin
        fail($sformatf("read of size %0d got no ERROR", size));
      end
    end
    ahb_expect(REG_POOL_CHUNKS, 32'hffff_ffff, 32'h0000_0100, "POOL_CHUNKS after non-word writes");
    ahb_transfer(1'b1, REG_CONTROL, COMMAND_START, 3'd1, 1'b0, data, error, waits);
    repeat (20) hclk_step();
    ahb_expect(REG_STATUS, status_bit(STATUS_FRAME_OPEN) | status_bit(STATUS_REFUSED), 32'd0, "STATUS after a halfword START");

    // commands that are not allowed
    expect_refused(COMMAND_FLUSH, "FLUSH in IDLE");
    expect_refused(COMMAND_START | COMMAND_FLUSH, "START and FLUSH together");

    // START with the accesses after it back to back
    restart_feed();
    feed_enable = 1'b1;
    configure(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    begin_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    start_pending = 1'b0;
    pipe_add(1'b1, REG_CONTROL, COMMAND_START, 32'd0);
    pipe_add(1'b0, REG_STATUS, status_bit(STATUS_BUSY), status_bit(STATUS_BUSY) | status_bit(STATUS_REFUSED));
    pipe_add(1'b1, REG_CONTROL, COMMAND_START, 32'd0);
    pipe_add(1'b0, REG_STATUS, status_bit(STATUS_REFUSED), status_bit(STATUS_REFUSED));
    pipe_add(1'b1, REG_STATUS, status_bit(STATUS_REFUSED), 32'd0);
    pipe_add(1'b0, REG_STATUS, 32'd0, status_bit(STATUS_REFUSED));
    ahb_pipeline("START and STATUS back to back");
    wait_status(STATUS_BUSY, 1'b0, 100, "acknowledge of START");
    ahb_expect(REG_STATUS, status_bit(STATUS_FRAME_OPEN) | status_bit(STATUS_READY) | status_bit(STATUS_DONE),
               status_bit(STATUS_FRAME_OPEN), "STATUS after START was taken");

    // register writes during the frame change only the next frame
    wait_accepted(prim_count / 4);
    ahb_write(REG_POOL_CHUNKS, 32'h0000_0001);
    ahb_write(REG_POOL_BASE_LO, 32'h0000_4000);
    ahb_write(REG_POOL_BASE_HI, 32'h0000_0007);
    ahb_write(REG_LIST_BASE_HI, 32'h0000_0031);
    expect_refused(COMMAND_START, "START with a frame open");
    wait_all_accepted(prim_count * 300 + 20000);
    finish_frame();
    ahb_expect(REG_POOL_CHUNKS, 32'hffff_ffff, 32'h0000_0001, "POOL_CHUNKS written during the frame");
    expect_refused(COMMAND_FLUSH, "FLUSH after DONE");

    // EMPTY_BOXES saturates, which takes more than 65,535 empty boxes at one a cycle
    load_empty_frame(65540);
    feed_frame(LIST_BASE, POOL_BASE, 64);
    wait_all_accepted(80000);
    finish_frame();
  endtask

  // temperature latency
  // Reads of TEMPERATURE run back to back, one data phase every hclk cycle, while the sensor sends
  // one code. The latency is counted in hclk edges from the core_clk edge that takes temp_valid to
  // the edge that ends the data phase of the first read returning the code.
  localparam int TEMPERATURE_LATENCY_MIN = 5;
  localparam int TEMPERATURE_LATENCY_MAX = 6;

  int unsigned temperature_latency_low = 0;
  int unsigned temperature_latency_high = 0;
  int unsigned temperature_latency_count = 0;

  task automatic temperature_latency(logic [9:0] value, int unsigned delay);
    logic [31:0] expected;
    logic [31:0] earlier;
    logic [31:0] data;
    longint code_edge;
    longint shown_edge;
    bit code_taken;
    int latency;

    ahb_read(REG_TEMPERATURE, earlier);
    expected = {15'd0, 1'b1, 6'd0, value};
    code_edge = -1;
    shown_edge = -1;
    code_taken = 1'b0;
    hclk_step();
    hsel_q = 1'b1;
    haddr_q = {24'd0, REG_TEMPERATURE};
    htrans_q = 2'd2;
    hwrite_q = 1'b0;
    hsize_q = 3'd2;
    fork
      begin
        repeat (delay) @(posedge core_clk);
        @(negedge core_clk);
        pic_tb_sensor_pkg::temp_value = value;
        pic_tb_sensor_pkg::temp_requests++;
        // the sensor drives the code after the next edge, and the core takes it at the one after
        @(posedge core_clk);
        @(posedge core_clk);
        code_edge = hclk_edge;
        code_taken = 1'b1;
      end
      begin
        int unsigned cycles;
        cycles = 0;
        while (shown_edge < 0) begin
          @(posedge hclk);
          #(hclk_period * 0.6);
          data = ahb_hrdata;
          if (!ahb_hreadyout) begin
            fail("TEMPERATURE read with a wait state");
          end
          if (data === expected) begin
            shown_edge = hclk_edge + 1;
            if (!code_taken) begin
              fail($sformatf("TEMPERATURE reads %h before the sensor sent it", data));
            end
          end else if (data !== earlier) begin
            fail($sformatf("TEMPERATURE reads %h, neither the old %h nor the new %h", data, earlier, expected));
          end
          cycles++;
          if (cycles > 400) begin
            fail($sformatf("TEMPERATURE never showed code %h", value));
            break;
          end
        end
      end
    join
    @(posedge hclk);
    #(hclk_period * 0.2);
    hsel_q = 1'b0;
    htrans_q = 2'd0;
    hclk_step();
    if (shown_edge < 0) begin
      return;
    end
    latency = int'(shown_edge - code_edge);
    if (temperature_latency_count == 0 || latency < int'(temperature_latency_low)) begin
      temperature_latency_low = latency;
    end
    if (temperature_latency_count == 0 || latency > int'(temperature_latency_high)) begin
      temperature_latency_high = latency;
    end
    temperature_latency_count++;
    if (latency < TEMPERATURE_LATENCY_MIN || latency > TEMPERATURE_LATENCY_MAX) begin
      fail($sformatf("code %h shown %0d hclk edges after the core took it, expected %0d to %0d",
                     value, latency, TEMPERATURE_LATENCY_MIN, TEMPERATURE_LATENCY_MAX));
    end
  endtask

  // write window
  task automatic wait_window_full(string what);
    int unsigned waited;
    waited = 0;
    while (window_full_edges < 300) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: the write window did not fill, %0d writes open", what, open_now));
        abort_run();
        return;
      end
    end
  endtask

  // one response from a full window, and the next write must be offered in the second cycle after it
  task automatic release_one_response(string what);
    longint responses_before;
    int unsigned gaps_before;
    int unsigned waited;
    responses_before = b_handshakes;
    gaps_before = full_gap_count;
    @(negedge core_clk);
    response_limit = responses_given + 1;
    waited = 0;
    while (full_gap_count == gaps_before) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: no write offered within 200 cycles of a response that freed a full count (%0d responses taken)",
                       what, b_handshakes - responses_before));
        return;
      end
    end
    if (last_gap != 3) begin
      fail($sformatf("%s: the next write was offered %0d cycles after the response handshake, expected 3", what, last_gap));
    end
  endtask

  // responses in a pattern that lands their handshakes on cycles with new writes
  task automatic release_pattern(int unsigned pattern, int unsigned cycles);
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      bit give;
      @(negedge core_clk);
      case (pattern)
        0: give = 1'b1;
        1: give = cycle % 2 == 0;
        2: give = cycle % 8 < 4;
        default: give = cycle % 3 != 1;
      endcase
      if (give) begin
        response_limit = responses_given + 1;
      end
    end
    @(negedge core_clk);
    response_limit = responses_given;
  endtask

  task automatic stall_channel(bit address_channel, int unsigned cycles);
    @(negedge core_clk);
    aw_block = address_channel;
    w_block = !address_channel;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    aw_block = 1'b0;
    w_block = 1'b0;
  endtask

  // a withheld last response keeps DONE low however long it waits
  task automatic hold_last_response(int unsigned quiet_cycles, int unsigned hold_polls);
    logic [31:0] status;
    int unsigned quiet;
    int unsigned waited;
    longint responses_before;
    realtime released;
    realtime response_time;

    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      if (outstanding == 1 && response_due.size() == 1 && !axi_awvalid && !axi_wvalid && !axi_bvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      waited++;
      if (waited > 40000) begin
        fail($sformatf("flush: the writes never settled with one response held, %0d outstanding", outstanding));
        abort_run();
        return;
      end
    end
    for (int unsigned poll = 0; poll < hold_polls; poll++) begin
      read_status(status);
      if (status[STATUS_DONE] || !status[STATUS_FLUSHING]) begin
        fail($sformatf("STATUS %h with the last response held back: DONE must be low and FLUSHING high", status));
        break;
      end
    end
    note($sformatf("last response held for %0d STATUS reads after the writes settled, DONE low throughout", hold_polls));

    responses_before = b_handshakes;
    @(negedge core_clk);
    keep_last_response = 1'b0;
    released = $realtime;
    while (b_handshakes == responses_before) begin
      @(posedge core_clk);
    end
    response_time = $realtime;
    do begin
      read_status(status);
    end while (!status[STATUS_DONE] && $realtime - released < 2000.0);
    if (!status[STATUS_DONE]) begin
      fail("DONE not set within 2 us of the last response");
    end
    note($sformatf("last response taken %0.1f ns after its release, DONE read %0.1f ns after it",
                   response_time - released, $realtime - response_time));
  endtask

  task automatic test_outstanding();
    int unsigned writes_before;
    load_case("workload");
    reset_both();
    steady_traffic(1);
    aw_block = 1'b0;
    w_block = 1'b0;
    keep_last_response = 1'b0;
    meet_aw = 0;
    meet_w = 0;
    aw_ahead_edges = 0;
    w_ahead_edges = 0;
    open_peak = 0;
    full_gap_count = 0;
    writes_before = writes_accepted;

    wait_status(STATUS_CORE_RESET, 1'b0, 200, "after reset");
    for (int transfer = 0; transfer < 8; transfer++) begin
      temperature_latency(10'(32'h1c7 + 32'h91 * transfer), transfer);
    end
    note($sformatf("TEMPERATURE latency %0d to %0d hclk edges over %0d codes", temperature_latency_low,
                   temperature_latency_high, temperature_latency_count));
    if (temperature_latency_low == temperature_latency_high) begin
      fail("the temperature codes met only one phase of the clocks");
    end

    restart_feed();
    feed_enable = 1'b1;
    configure(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    response_limit = int'(responses_given);
    start_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);

    // single responses into a full window
    for (int release_index = 0; release_index < 8; release_index++) begin
      wait_window_full($sformatf("before single response %0d", release_index));
      release_one_response($sformatf("single response %0d", release_index));
    end

    // responses on cycles with new writes, and the window must fill again to exactly 128
    for (int pattern = 0; pattern < 4; pattern++) begin
      wait_window_full($sformatf("before response pattern %0d", pattern));
      release_pattern(pattern, 120);
    end
    wait_window_full("after the response patterns");
    note($sformatf("%0d writes taken with 128 open at most, %0d response handshakes in an AW handshake cycle, %0d in a W handshake cycle, next write %0d to %0d cycles after a full-window response (%0d times)",
                   writes_accepted - writes_before, meet_aw, meet_w, full_gap_min, full_gap_max, full_gap_count));
    if (meet_aw < 100 || meet_w < 100) begin
      fail($sformatf("only %0d and %0d response handshakes met an AW or W handshake", meet_aw, meet_w));
    end

    // one channel stalled while the other is ready
    response_limit = -1;
    response_latency = 8;
    for (int stall = 0; stall < 6; stall++) begin
      stall_channel(stall % 2 == 0, random_range(150, 400));
      repeat (random_range(20, 80)) @(posedge core_clk);
    end
    awready_percent = 50;
    wready_percent = 50;
    repeat (600) @(posedge core_clk);
    awready_percent = 100;
    wready_percent = 100;
    note($sformatf("channel stalls: AW one write ahead on %0d edges, W one write ahead on %0d edges", aw_ahead_edges, w_ahead_edges));
    if (aw_ahead_edges == 0 || w_ahead_edges == 0) begin
      fail("the stalls never left one channel a write ahead of the other");
    end

    // the flush, with the last response held back
    wait_all_accepted(prim_count * 300 + 20000);
    keep_last_response = 1'b1;
    flush_frame();
    hold_last_response(1500, 400);
    wait_done(200);
    feed_enable = 1'b0;
    check_frame(1'b0, 1'b0);
    note($sformatf("frame: %0d writes, at most %0d open", writes_accepted - writes_before, open_peak));
    if (open_peak != 128) begin
      fail($sformatf("at most %0d writes were open, the window is 128", open_peak));
    end
  endtask

  // FLUSH at DONE
  // From the acknowledge of the frame's FLUSH until well after DONE, FLUSH is written in groups
  // (CLEAR is a W1C of REFUSED), each followed by a STATUS read that must show REFUSED with BUSY clear.
  localparam int STORM_FLUSH = 0;
  localparam int STORM_CLEAR = 1;
  localparam int STORM_READ = 2;
  localparam int STORM_AFTER_DONE = 60;

  int unsigned storm_flushes = 0;
  int unsigned storm_reads = 0;
  int unsigned storm_done_reads = 0;
  int unsigned storm_done_first = 0;
  bit last_response_taken = 1'b0;

  task automatic storm_group(ref int ops [$]);
    int unsigned group;
    group = random_range(0, 3);
    if (group == 1 || group == 2) begin
      ops.push_back(STORM_CLEAR);
    end
    ops.push_back(STORM_FLUSH);
    if (group >= 2) begin
      ops.push_back(STORM_FLUSH);
    end
    if (group == 3) begin
      ops.push_back(STORM_FLUSH);
    end
    ops.push_back(STORM_READ);
  endtask

  task automatic flush_storm(string what);
    int ops [$];
    int current;
    int previous;
    bit current_judged;
    bit previous_judged;
    bit started;
    bit done_seen;
    bit flushing_fell;
    bit open_fell;
    int unsigned after_done;
    int unsigned cycles;
    int unsigned writes_at_done;
    logic [31:0] status;

    started = 1'b0;
    done_seen = 1'b0;
    flushing_fell = 1'b0;
    open_fell = 1'b0;
    after_done = 0;
    cycles = 0;
    writes_at_done = 0;
    previous = -1;
    previous_judged = 1'b0;
    hclk_step();
    // the last group ends with its read, so REFUSED is set at the end
    while (after_done < STORM_AFTER_DONE || ops.size() != 0) begin
      logic [31:0] upper;
      upper = random_word();

      // address phase: STATUS reads until BUSY is seen clear, then the groups
      if (ops.size() == 0) begin
        if (started) begin
          storm_group(ops);
        end else begin
          ops.push_back(STORM_READ);
        end
      end
      current = ops.pop_front();
      if (current != STORM_READ) begin
        storm_active = 1'b1;
      end
      current_judged = storm_active;
      hsel_q = 1'b1;
      haddr_q = {upper[23:0], current == STORM_READ ? REG_STATUS : current == STORM_CLEAR ? REG_STATUS : REG_CONTROL};
      htrans_q = 2'd2;
      hwrite_q = current != STORM_READ;
      hsize_q = 3'd2;
      hwdata_q = previous == STORM_FLUSH ? COMMAND_FLUSH : previous == STORM_CLEAR ? status_bit(STATUS_REFUSED) : upper;
      storm_flushes += current == STORM_FLUSH;

      // data phase of the transfer before
      #(hclk_period * 0.4);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("%s: FLUSH storm transfer with a wait state or an ERROR", what));
      end
      if (previous == STORM_READ) begin
        status = ahb_hrdata;
        if (!started) begin
          if (!status[STATUS_BUSY]) begin
            started = 1'b1;
            if (!(status[STATUS_FLUSHING] || status[STATUS_DONE])) begin
              fail($sformatf("%s: STATUS %h once the FLUSH was acknowledged, FLUSHING or DONE must be set", what, status));
            end
          end
        end else if (previous_judged) begin
          storm_reads++;
          if (status[STATUS_BUSY] || !status[STATUS_REFUSED] || status[STATUS_CORE_RESET]) begin
            fail($sformatf("%s: STATUS %h after a FLUSH at DONE, REFUSED must be set and BUSY clear", what, status));
          end
          if (done_seen && !status[STATUS_DONE]) begin
            fail($sformatf("%s: STATUS %h, DONE fell again", what, status));
          end
          if (status[STATUS_DONE] && !done_seen) begin
            done_seen = 1'b1;
            writes_at_done = writes_accepted;
            storm_done_first = storm_reads;
            if (!last_response_taken) begin
              fail($sformatf("%s: DONE read before the last response was given", what));
            end
          end
          if (flushing_fell && status[STATUS_FLUSHING]) begin
            fail($sformatf("%s: STATUS %h, FLUSHING set again", what, status));
          end
          if (open_fell && status[STATUS_FRAME_OPEN]) begin
            fail($sformatf("%s: STATUS %h, FRAME_OPEN set again", what, status));
          end
          flushing_fell = flushing_fell || !status[STATUS_FLUSHING];
          open_fell = open_fell || !status[STATUS_FRAME_OPEN];
          if (done_seen) begin
            after_done++;
            storm_done_reads++;
          end
        end
      end

      @(posedge hclk);
      #(hclk_period * 0.2);
      previous = current;
      previous_judged = current_judged;
      cycles++;
      if (cycles > 40000) begin
        fail($sformatf("%s: DONE not seen after %0d hclk cycles of FLUSH writes", what, cycles));
        break;
      end
    end

    // last data phase, then the bus idles
    hsel_q = 1'b0;
    htrans_q = 2'd0;
    hwrite_q = 1'b0;
    hwdata_q = previous == STORM_FLUSH ? COMMAND_FLUSH : previous == STORM_CLEAR ? status_bit(STATUS_REFUSED) : 32'd0;
    hclk_step();
    storm_active = 1'b0;
    if (writes_accepted != writes_at_done || outstanding != 0) begin
      fail($sformatf("%s: %0d writes after DONE, %0d outstanding", what, writes_accepted - writes_at_done, outstanding));
    end
    ahb_expect(REG_STATUS, status_bit(STATUS_BUSY) | status_bit(STATUS_REFUSED) | status_bit(STATUS_DONE)
               | status_bit(STATUS_FLUSHING) | status_bit(STATUS_FRAME_OPEN) | status_bit(STATUS_READY),
               status_bit(STATUS_REFUSED) | status_bit(STATUS_DONE) | status_bit(STATUS_READY), {what, ", STATUS after the storm"});
    clear_refused();
  endtask

  task automatic flush_storm_frame(int unsigned release_step, string what);
    restart_feed();
    feed_enable = 1'b1;
    start_frame(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    wait_all_accepted(prim_count * 300 + 20000);
    last_response_taken = 1'b0;
    keep_last_response = 1'b1;
    send_flush();
    fork
      flush_storm(what);
      begin
        int unsigned quiet;
        longint responses_before;
        quiet = 0;
        while (quiet < 300) begin
          @(posedge core_clk);
          quiet = (outstanding == 1 && response_due.size() == 1 && !axi_awvalid && !axi_wvalid && !axi_bvalid) ? quiet + 1 : 0;
        end
        repeat (release_step) @(posedge core_clk);
        responses_before = b_handshakes;
        @(negedge core_clk);
        keep_last_response = 1'b0;
        while (b_handshakes == responses_before) begin
          @(posedge core_clk);
        end
        last_response_taken = 1'b1;
      end
    join
    start_pending = 1'b1;
    feed_enable = 1'b0;
    check_frame(1'b0, 1'b0);
  endtask

  task automatic test_flushdone();
    load_case("flush");
    reset_both();
    steady_traffic(16);
    response_limit = -1;
    configure(LIST_BASE, POOL_BASE, POOL_CHUNKS_LARGE);
    flush_storm_frame(0, "case flush");

    load_empty_frame(0);
    for (int step = 0; step < 6; step++) begin
      flush_storm_frame(step, $sformatf("empty frame, last response %0d cycles after the writes settled", step));
    end
    note($sformatf("FLUSH storm: %0d FLUSH writes refused at the bus, %0d STATUS reads, %0d of them after DONE",
                   storm_flushes, storm_reads, storm_done_reads));
    if (storm_done_first == 0) begin
      fail("no STATUS read of the storm came before DONE");
    end
  endtask

  // run selection
  // A run may chain tests, separated by commas, each from its own reset.
  string test_list [$];

  function automatic void split_tests(string names);
    int start;
    start = 0;
    for (int position = 0; position <= names.len(); position++) begin
      if (position == names.len() || names[position] == ",") begin
        test_list.push_back(names.substr(start, position - 1));
        start = position + 1;
      end
    end
  endfunction

  initial begin
    int unsigned seed;
    real watchdog_us;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    split_tests(test_name);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 0.0;
      foreach (test_list[i]) begin
        watchdog_us += test_list[i] == "pool" ? 600.0 : 200.0;
      end
    end
    random_seed(seed);

    // some runs take hclk off the 3:1 ratio, so that the crossings meet every phase of core_clk
    case (test_list[0])
      "core_reset": hclk_period = 2.53;
      "hreset": hclk_period = 2.47;
      "random": hclk_period = seed % 2 == 0 ? 2.515 : 2.5;
      default: begin
      end
    endcase
    note($sformatf("test %s, seed %0d, core_clk %0.4f ns, hclk %0.4f ns", test_name, seed, core_period, hclk_period));

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
        abort_run();
      end
    join_none

    foreach (test_list[i]) begin
      if (test_list.size() > 1) begin
        note($sformatf("part %0d of the run: %s", i + 1, test_list[i]));
      end
      case (test_list[i])
        "workload": test_workload();
        "droop": test_droop();
        "random": test_random(seed);
        "escapes": test_escapes();
        "evenq": test_evenq();
        "axierr": test_axierr();
        "flush": test_flush();
        "pool": test_pool();
        "core_reset": test_core_reset();
        "hreset": test_hreset();
        "hreset_bus": test_hreset_bus();
        "samebin": test_samebin();
        "outstanding": test_outstanding();
        "flushdone": test_flushdone();
        default: fail($sformatf("unknown test %s", test_list[i]));
      endcase
    end
    finish_bench();
  end

endmodule
