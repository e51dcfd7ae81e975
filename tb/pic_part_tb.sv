module pic_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pic_tb_pkg::*;

  localparam int LANES = 2;
  localparam int BINS = 128;
  localparam int WINDOW = 16;
  localparam int MAX_ENTRIES = 1 << 16;
  localparam int MAX_EXPECT = 1 << 17;
  localparam int FIFO_THRESHOLD = 8;
  localparam int LANE_LATENCY_BOUND = 16;
  localparam int MACROS_PER_LANE = 10;

  localparam logic [1:0] KIND_CODE = 2'd0;
  localparam logic [1:0] KIND_FLUSH = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  // clock and reset
  real core_period = 0.8333;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.8333;
    end
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // design ports
  logic stall;
  logic [LANES-1:0] entry_valid;
  logic [2*LANES-1:0] entry_kind;
  logic [7*LANES-1:0] entry_bin;
  logic [96*LANES-1:0] entry_index;
  logic [LANES-1:0] word_ready;
  logic [LANES-1:0] word_valid;
  logic [64*LANES-1:0] word_data;
  logic [7*LANES-1:0] word_bin;
  logic [LANES-1:0] word_last;
  logic hold_req;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = 8'd0;

  pic_part dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .entry_valid (entry_valid),
    .entry_kind  (entry_kind),
    .entry_bin   (entry_bin),
    .entry_index (entry_index),
    .word_ready  (word_ready),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_bin    (word_bin),
    .word_last   (word_last),
    .hold_req    (hold_req),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // error reporting
  int unsigned error_count = 0;
  string test_name;

  task automatic fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 30) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endtask

  task automatic note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // case files
  string case_dir;
  logic [107:0] entry_file [0:MAX_ENTRIES];
  logic [63:0] expect_file [0:MAX_EXPECT-1];
  int unsigned entry_count;
  int unsigned lane_entries [LANES][$];
  int unsigned entry_words [MAX_ENTRIES];
  int unsigned bin_start [LANES][BINS];
  int unsigned bin_count [LANES][BINS];
  bit bin_last [LANES][BINS][$];
  int unsigned total_words;

  // idle bin: no entry of the run uses it, and idle lanes present it
  bit idle_bin_set = 1'b0;
  int unsigned idle_bin = 0;

  // lane coding model, used for word counts and last flags
  logic [31:0] model_window [LANES][BINS][WINDOW];
  int unsigned model_valid [LANES][BINS];
  logic [31:0] model_last [LANES][BINS];
  int unsigned model_fill [LANES][BINS];

  function automatic void model_clear(int lane, int bin);
    for (int k = 0; k < WINDOW; k++) begin
      model_window[lane][bin][k] = '0;
    end
    model_valid[lane][bin] = 0;
    model_last[lane][bin] = '0;
    model_fill[lane][bin] = 0;
  endfunction

  function automatic int unsigned model_code(int lane, int bin, logic [95:0] indices);
    int unsigned words;
    words = 0;
    for (int slot = 0; slot < 3; slot++) begin
      logic [31:0] value;
      logic signed [31:0] delta;
      int unsigned length;
      bit hit;
      value = indices[32*slot +: 32];
      hit = 1'b0;
      for (int k = 0; k < WINDOW; k++) begin
        if (k < model_valid[lane][bin] && model_window[lane][bin][k] == value) begin
          hit = 1'b1;
        end
      end
      delta = value - model_last[lane][bin];
      if (hit) begin
        length = 6;
      end else begin
        length = (delta >= -128 && delta <= 127) ? 10 : 34;
        for (int k = WINDOW - 1; k > 0; k--) begin
          model_window[lane][bin][k] = model_window[lane][bin][k-1];
        end
        model_window[lane][bin][0] = value;
        if (model_valid[lane][bin] < WINDOW) begin
          model_valid[lane][bin]++;
        end
      end
      model_last[lane][bin] = value;
      model_fill[lane][bin] += length;
      if (model_fill[lane][bin] >= 64) begin
        model_fill[lane][bin] -= 64;
        words++;
      end
    end
    return words;
  endfunction

  task automatic load_case(string name);
    string path;
    int handle;
    int unsigned position;

    path = {case_dir, "/", name, ".entries.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      finish_bench();
    end
    $fclose(handle);
    $readmemh(path, entry_file);
    entry_count = entry_file[0][31:0];
    if (entry_count == 0 || entry_count > MAX_ENTRIES) begin
      fail($sformatf("case %s: entry count %0d out of range", name, entry_count));
      finish_bench();
    end

    path = {case_dir, "/", name, ".part_expect.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      finish_bench();
    end
    $fclose(handle);
    $readmemh(path, expect_file);

    position = 0;
    total_words = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        bin_count[lane][bin] = expect_file[position][31:0];
        bin_start[lane][bin] = position + 1;
        if (position + 1 + bin_count[lane][bin] > MAX_EXPECT) begin
          fail($sformatf("case %s: lane %0d bin %0d word count %0d out of range", name, lane, bin, bin_count[lane][bin]));
          finish_bench();
        end
        position += 1 + bin_count[lane][bin];
        total_words += bin_count[lane][bin];
        bin_last[lane][bin].delete();
        model_clear(lane, bin);
      end
      lane_entries[lane].delete();
    end

    // split by lane and derive each entry's words
    for (int unsigned index = 1; index <= entry_count; index++) begin
      logic [107:0] entry;
      int lane;
      int bin;
      entry = entry_file[index];
      lane = entry[105];
      bin = entry[102:96];
      if (!(idle_bin_set && bin == idle_bin)) begin
        lane_entries[lane].push_back(index);
      end
      case (entry[104:103])
        KIND_CODE: begin
          entry_words[index] = model_code(lane, bin, entry[95:0]);
          for (int word = 0; word < entry_words[index]; word++) begin
            bin_last[lane][bin].push_back(1'b0);
          end
        end
        KIND_FLUSH: begin
          entry_words[index] = 1;
          bin_last[lane][bin].push_back(1'b1);
          model_clear(lane, bin);
        end
        KIND_CLEAR: begin
          entry_words[index] = 0;
          model_clear(lane, bin);
        end
        default: begin
          fail($sformatf("case %s: entry %0d has kind 3", name, index));
          entry_words[index] = 0;
        end
      endcase
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (bin_last[lane][bin].size() != bin_count[lane][bin]) begin
          fail($sformatf("case %s: lane %0d bin %0d has %0d words in the file, the bench model makes %0d",
                         name, lane, bin, bin_count[lane][bin], bin_last[lane][bin].size()));
        end
      end
    end

    // bins code independently, so the idle bin's words simply drop out
    if (idle_bin_set) begin
      for (int lane = 0; lane < LANES; lane++) begin
        total_words -= bin_count[lane][idle_bin];
        bin_count[lane][idle_bin] = 0;
        bin_last[lane][idle_bin].delete();
      end
      note($sformatf("case %s: entries of bin %0d left out, idle lanes present it", name, idle_bin));
    end
    note($sformatf("case %s: %0d entries (%0d and %0d a lane), %0d words", name, entry_count,
                   lane_entries[0].size(), lane_entries[1].size(), total_words));
  endtask

  // run policy
  bit feed_enable = 1'b0;
  int unsigned idle_percent = 0;
  int unsigned stall_percent = 0;
  int unsigned stall_max = 1;
  int unsigned ready_percent = 100;
  bit ready_block = 1'b0;

  // top side of the stall: edge 1 capture, distribution register, copy of the partition's stall register
  logic droop_q = 1'b0;
  logic hold_in_q = 1'b0;
  logic stall_q = 1'b0;
  logic stall_seen_q = 1'b0;
  int unsigned stall_left = 0;
  longint stalled_edges = 0;
  longint hold_edges = 0;

  assign stall = stall_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      droop_q <= 1'b0;
      hold_in_q <= 1'b0;
      stall_q <= 1'b0;
      stall_seen_q <= 1'b0;
      stall_left = 0;
    end else begin
      if (stall_left != 0) begin
        stall_left--;
      end else if (stall_percent != 0 && random_chance(stall_percent)) begin
        stall_left = random_range(1, stall_max);
      end
      droop_q <= stall_left != 0;
      hold_in_q <= hold_req;
      stall_q <= droop_q || hold_in_q;
      stall_seen_q <= stall_q;
      if (stall_seen_q) begin
        stalled_edges++;
      end
      if (hold_req) begin
        hold_edges++;
      end
    end
  end

  // The register files' read enables are not seen at the ports. With +idle_bin the lanes are given
  // that bin only in cycles without a valid entry, and the macro model fails on any read of it.
  //
  // Frozen cycles: at an edge after stall_seen_q has gone high the lanes are frozen, and the macro
  // model (sim/fakeregfile_128x64.sv) fails on any read or write enable there, told of these
  // edges through pic_tb_regfile_pkg. The lane pipeline's valid bits are copied here from the
  // entries driven, advancing at the other edges: the entry register (stage 0) reads its bin and
  // the write-back register (stage 4) writes it. At the end every run compares the models' counts
  // with these, so a macro that is not simulated by the model, or not clocked, fails the run.
  logic [4:0] lane_pipe [LANES] = '{default: '0};
  longint judged_edges = 0;
  longint frozen_judged = 0;
  longint reads_due [LANES] = '{default: 0};
  longint writes_due [LANES] = '{default: 0};
  longint frozen_read_held [LANES] = '{default: 0};
  longint frozen_write_held [LANES] = '{default: 0};
  longint freezes [3] = '{default: 0};
  int unsigned frozen_length = 0;

  always @(posedge core_clk) begin
    // the flags as the models see them at this edge
    if (pic_tb_regfile_pkg::judging) begin
      judged_edges++;
      if (pic_tb_regfile_pkg::frozen) begin
        frozen_judged++;
        frozen_length++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_pipe[lane][0]) begin
            frozen_read_held[lane]++;
          end
          if (lane_pipe[lane][4]) begin
            frozen_write_held[lane]++;
          end
        end
      end else begin
        if (frozen_length != 0) begin
          freezes[frozen_length < 3 ? frozen_length - 1 : 2]++;
          frozen_length = 0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_pipe[lane][0]) begin
            reads_due[lane]++;
          end
          if (lane_pipe[lane][4]) begin
            writes_due[lane]++;
          end
        end
      end
    end

    // for the models: the next edge is judged out of reset, and frozen when stall_seen_q takes a
    // high stall_q now
    pic_tb_regfile_pkg::judging <= rst_n;
    pic_tb_regfile_pkg::frozen <= rst_n && stall_q;

    if (!rst_n) begin
      lane_pipe <= '{default: '0};
    end else if (!stall_seen_q) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_pipe[lane] <= {lane_pipe[lane][3:0], entry_valid[lane]};
      end
    end
  end

  // each lane's ten macros read and write as its entries say; called between edges
  task automatic check_register_files(bit frozen_run);
    int unsigned matched [LANES];
    bit same;
    int unsigned expected;

    expected = LANES * MACROS_PER_LANE;
    note($sformatf("register files: %0d models, %0d judged edges, %0d frozen (freezes of 1, 2 and 3 or more edges: %0d, %0d and %0d)",
                   pic_tb_regfile_pkg::macros, judged_edges, frozen_judged, freezes[0], freezes[1], freezes[2]));
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("lane %0d: %0d reads and %0d writes due, %0d frozen edges with the entry register valid and %0d with the write-back register valid",
                     lane, reads_due[lane], writes_due[lane], frozen_read_held[lane], frozen_write_held[lane]));
    end
    if (pic_tb_regfile_pkg::macros != expected) begin
      fail($sformatf("%0d register-file models registered, %0d expected: a macro that sim/fakeregfile_128x64.sv does not simulate is not checked",
                     pic_tb_regfile_pkg::macros, expected));
      return;
    end
    if (judged_edges == 0) begin
      fail("no edge was judged at the register files");
    end

    matched = '{default: 0};
    for (int id = 0; id < expected; id++) begin
      string name;
      name = pic_tb_regfile_pkg::macro_name[id];
      if (pic_tb_regfile_pkg::frozen_read_edges[id] != frozen_judged || pic_tb_regfile_pkg::frozen_write_edges[id] != frozen_judged) begin
        fail($sformatf("%s judged %0d read and %0d write edges of %0d frozen ones", name,
                       pic_tb_regfile_pkg::frozen_read_edges[id], pic_tb_regfile_pkg::frozen_write_edges[id], frozen_judged));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (pic_tb_regfile_pkg::reads[id] == reads_due[lane] && pic_tb_regfile_pkg::writes[id] == writes_due[lane]) begin
          matched[lane]++;
        end
      end
    end
    // a lane's macros share their enables, so each macro counts as one lane's entries say
    same = reads_due[1] == reads_due[0] && writes_due[1] == writes_due[0];
    if (same ? matched[0] != expected : matched[0] != MACROS_PER_LANE || matched[1] != MACROS_PER_LANE) begin
      fail($sformatf("%0d and %0d register files read and wrote as lanes 0 and 1's entries say (%0d and %0d reads, %0d and %0d writes), %0d each expected",
                     matched[0], matched[1], reads_due[0], reads_due[1], writes_due[0], writes_due[1], MACROS_PER_LANE));
      for (int id = 0; id < expected; id++) begin
        note($sformatf("%s: %0d reads, %0d writes", pic_tb_regfile_pkg::macro_name[id],
                       pic_tb_regfile_pkg::reads[id], pic_tb_regfile_pkg::writes[id]));
      end
    end

    if (frozen_run) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (frozen_read_held[lane] == 0 || frozen_write_held[lane] == 0) begin
          fail($sformatf("lane %0d: no frozen edge with a valid entry in the entry register or in the write-back register", lane));
        end
      end
      if (freezes[0] == 0 || freezes[1] == 0 || freezes[2] == 0) begin
        fail("the frozen run lacks freezes of one, two or three and more edges");
      end
    end
  endtask

  // entry registers freeze on the same edge as the lanes
  logic [LANES-1:0] entry_valid_q = '0;
  logic [2*LANES-1:0] entry_kind_q = '0;
  logic [7*LANES-1:0] entry_bin_q = '0;
  logic [96*LANES-1:0] entry_index_q = '0;
  int unsigned entry_next [LANES] = '{default: 0};
  int unsigned driven_index [LANES] = '{default: 0};
  longint unfrozen_edges = 0;
  longint taken_edge [LANES][$];
  int unsigned taken_words [LANES][$];
  longint words_due [LANES] = '{default: 0};
  longint idle_edges [LANES] = '{default: 0};

  assign entry_valid = entry_valid_q;
  assign entry_kind = entry_kind_q;
  assign entry_bin = entry_bin_q;
  assign entry_index = entry_index_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      if (idle_bin_set) begin
        entry_bin_q <= {LANES{idle_bin[6:0]}};
      end
    end else if (!stall_seen_q) begin
      unfrozen_edges++;
      for (int lane = 0; lane < LANES; lane++) begin
        // the entry on the pins is taken at this edge
        if (entry_valid_q[lane]) begin
          taken_edge[lane].push_back(unfrozen_edges);
          taken_words[lane].push_back(entry_words[driven_index[lane]]);
        end

        if (feed_enable && entry_next[lane] < lane_entries[lane].size() && !(idle_percent != 0 && random_chance(idle_percent))) begin
          int unsigned index;
          logic [107:0] entry;
          index = lane_entries[lane][entry_next[lane]];
          entry = entry_file[index];
          entry_next[lane]++;
          driven_index[lane] = index;
          entry_valid_q[lane] <= 1'b1;
          entry_kind_q[2*lane +: 2] <= entry[104:103];
          entry_bin_q[7*lane +: 7] <= entry[102:96];
          entry_index_q[96*lane +: 96] <= entry[95:0];
        end else begin
          entry_valid_q[lane] <= 1'b0;
          if (idle_bin_set) begin
            entry_bin_q[7*lane +: 7] <= idle_bin[6:0];
            idle_edges[lane]++;
          end
        end
      end
    end

    // words whose entry has passed any lane pipeline
    for (int lane = 0; lane < LANES; lane++) begin
      while (taken_edge[lane].size() != 0 && taken_edge[lane][0] + LANE_LATENCY_BOUND <= unfrozen_edges) begin
        void'(taken_edge[lane].pop_front());
        words_due[lane] += taken_words[lane].pop_front();
      end
    end
  end

  // word sink
  logic [LANES-1:0] word_ready_q = '0;
  logic [LANES-1:0] ready_delay1 = '0;
  logic [LANES-1:0] ready_delay2 = '0;
  int unsigned bin_received [LANES][BINS];
  longint words_received [LANES] = '{default: 0};
  int unsigned over_threshold [LANES] = '{default: 0};
  longint max_backlog = 0;

  assign word_ready = word_ready_q;

  // outputs are judged once the synchronous reset has acted
  int unsigned reset_edges = 0;

  // the word outputs keep the last transfer while word_valid is low
  bit [LANES-1:0] transfer_seen = '0;
  logic [63:0] held_data [LANES];
  logic [6:0] held_bin [LANES];
  logic held_last [LANES];
  longint hold_checks = 0;

  // a word_valid before the first reset edge is no transfer
  always @(posedge core_clk) begin
    if (rst_n !== 1'b1) begin
      transfer_seen = '0;
    end else for (int lane = 0; lane < LANES; lane++) begin
      if (word_valid[lane] === 1'b1) begin
        transfer_seen[lane] = 1'b1;
        held_data[lane] = word_data[64*lane +: 64];
        held_bin[lane] = word_bin[7*lane +: 7];
        held_last[lane] = word_last[lane];
      end else if (transfer_seen[lane]) begin
        hold_checks++;
        if (word_data[64*lane +: 64] !== held_data[lane] || word_bin[7*lane +: 7] !== held_bin[lane]
            || word_last[lane] !== held_last[lane]) begin
          fail($sformatf("lane %0d: word outputs changed to %h bin %0d last %b with word_valid low, last transfer %h bin %0d last %b",
                         lane, word_data[64*lane +: 64], word_bin[7*lane +: 7], word_last[lane],
                         held_data[lane], held_bin[lane], held_last[lane]));
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      word_ready_q <= '0;
      ready_delay1 <= '0;
      ready_delay2 <= '0;
      reset_edges++;
      if (reset_edges > 2 && word_valid !== '0) begin
        fail($sformatf("word_valid %b during reset", word_valid));
      end
      if (reset_edges > 2 && hold_req !== 1'b0) begin
        fail($sformatf("hold_req %b during reset", hold_req));
      end
    end else begin
      reset_edges = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (word_valid[lane] && !ready_delay2[lane]) begin
          fail($sformatf("lane %0d: word_valid without a permission two cycles earlier", lane));
        end
        if (word_valid[lane]) begin
          receive_word(lane, word_bin[7*lane +: 7], word_data[64*lane +: 64], word_last[lane]);
        end

        // a backlog the fifo must hold, less the two words its permissions may already have released
        begin
          longint backlog;
          backlog = words_due[lane] - words_received[lane] - 2;
          if (backlog > max_backlog) begin
            max_backlog = backlog;
          end
          if (backlog > FIFO_THRESHOLD) begin
            over_threshold[lane]++;
            if (over_threshold[lane] > 3 && !hold_req) begin
              fail($sformatf("lane %0d: at least %0d words in the word FIFO and hold_req low", lane, backlog));
            end
          end else begin
            over_threshold[lane] = 0;
          end
        end

        word_ready_q[lane] <= !ready_block && (ready_percent >= 100 || random_chance(ready_percent));
      end
      ready_delay1 <= word_ready_q;
      ready_delay2 <= ready_delay1;
    end
  end

  task automatic receive_word(int lane, int bin, logic [63:0] data, logic last);
    int unsigned position;
    position = bin_received[lane][bin];
    if (position >= bin_count[lane][bin]) begin
      fail($sformatf("lane %0d bin %0d: unexpected word %0d %h", lane, bin, position, data));
    end else begin
      logic [63:0] expected;
      expected = expect_file[bin_start[lane][bin] + position];
      if (data !== expected) begin
        fail($sformatf("lane %0d bin %0d word %0d: expected %h, got %h", lane, bin, position, expected, data));
      end
      if (last !== bin_last[lane][bin][position]) begin
        fail($sformatf("lane %0d bin %0d word %0d: word_last %b, expected %b", lane, bin, position, last, bin_last[lane][bin][position]));
      end
    end
    bin_received[lane][bin] = position + 1;
    words_received[lane]++;
  endtask

  // one pass over the case
  task automatic run_case(int unsigned limit_cycles);
    int unsigned waited;

    foreach (bin_received[lane, bin]) begin
      bin_received[lane][bin] = 0;
    end
    rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #(core_period * 0.25);
    rst_n = 1'b1;
    feed_enable = 1'b1;

    waited = 0;
    while (words_received[0] + words_received[1] < total_words
           || entry_next[0] < lane_entries[0].size() || entry_next[1] < lane_entries[1].size()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%0d of %0d words after %0d cycles", words_received[0] + words_received[1], total_words, waited));
        break;
      end
    end

    // nothing more may come
    stall_percent = 0;
    ready_block = 1'b0;
    ready_percent = 100;
    repeat (100) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (bin_received[lane][bin] != bin_count[lane][bin]) begin
          fail($sformatf("lane %0d bin %0d: %0d words received, expected %0d", lane, bin, bin_received[lane][bin], bin_count[lane][bin]));
        end
      end
    end
    note($sformatf("%0d cycles, %0d stalled edges, %0d edges with hold_req, largest inferred backlog %0d, %0d idle word cycles checked",
                   waited, stalled_edges, hold_edges, max_backlog, hold_checks));
    if (hold_checks == 0) begin
      fail("no cycle with word_valid low after a transfer, so the held word outputs went unchecked");
    end
  endtask

  // back-pressure phases, with stretches of no permission at all
  task automatic pressure_phases(int unsigned low_percent, int unsigned block_max);
    while (feed_enable && (entry_next[0] < lane_entries[0].size() || entry_next[1] < lane_entries[1].size())) begin
      ready_block = 1'b1;
      repeat (random_range(10, block_max)) @(posedge core_clk);
      ready_block = 1'b0;
      ready_percent = random_range(low_percent, 100);
      repeat (random_range(20, 120)) @(posedge core_clk);
    end
    ready_percent = 100;
  endtask

  // run selection
  initial begin
    int unsigned seed;
    real watchdog_us;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 200.0;
    end
    if ($value$plusargs("idle_bin=%d", idle_bin)) begin
      idle_bin_set = 1'b1;
      if (idle_bin >= BINS) begin
        fail($sformatf("idle bin %0d out of range", idle_bin));
        finish_bench();
      end
    end
    random_seed(seed);
    note($sformatf("test %s, seed %0d, core_clk %0.4f ns", test_name, seed, core_period));

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    case (test_name)
      "samebin": begin
        load_case("part_samebin");
        run_case(200000);
      end
      "random": begin
        load_case("part_random");
        idle_percent = 20;
        stall_percent = 3;
        stall_max = 8;
        ready_percent = 70;
        run_case(200000);
      end
      "escapes": begin
        load_case("part_escapes");
        idle_percent = 5;
        fork
          run_case(200000);
          begin
            @(posedge rst_n);
            pressure_phases(30, 80);
          end
        join
        if (hold_edges == 0) begin
          fail("hold_req never rose under back-pressure");
        end
      end
      "flush": begin
        load_case("part_flush");
        idle_percent = 10;
        stall_percent = 2;
        stall_max = 4;
        ready_percent = 80;
        run_case(200000);
      end
      "frozen": begin
        // an entry at every edge at which the lanes advance, until the case runs out, and short
        // freezes often, from the droop side and from the hold under back-pressure
        load_case("part_random");
        idle_percent = 0;
        stall_percent = 25;
        stall_max = 4;
        fork
          run_case(200000);
          begin
            @(posedge rst_n);
            pressure_phases(60, 30);
          end
        join
      end
      "stalls": begin
        load_case("part_random");
        idle_percent = 10;
        stall_percent = 15;
        stall_max = 12;
        fork
          run_case(200000);
          begin
            @(posedge rst_n);
            pressure_phases(50, 40);
          end
        join
        if (stalled_edges == 0) begin
          fail("no stalled edge in the stall run");
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    @(negedge core_clk);
    check_register_files(test_name == "frozen");
    if (idle_bin_set) begin
      note($sformatf("idle bin %0d presented on %0d and %0d idle edges", idle_bin, idle_edges[0], idle_edges[1]));
      if (idle_edges[0] == 0 || idle_edges[1] == 0) begin
        fail("a lane was never idle, so the idle read check saw nothing");
      end
    end
    finish_bench();
  end

endmodule
