module pic_frame_ctrl (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        freeze,
  input  logic        command_pending,
  input  logic        command_flush,
  input  logic [30:0] command_list_base,
  input  logic [30:0] command_pool_base,
  input  logic [23:0] command_pool_chunks,
  output logic        command_take,
  output logic        command_refused,
  input  logic        walker_idle,
  output logic        walk_valid,
  output logic [1:0]  walk_kind,
  output logic [6:0]  walk_bin,
  input  logic        init_done,
  input  logic        flush_done,
  output logic        accept_enable,
  output logic        frame_start,
  output logic        flushing,
  output logic [30:0] list_base,
  output logic [30:0] pool_base,
  output logic [23:0] pool_chunks,
  output logic        status_ready,
  output logic        status_frame_open,
  output logic        status_flushing,
  output logic        status_run,
  output logic        status_done
);

  // one-hot state
  localparam int INIT_WALK = 0;
  localparam int INIT_WAIT = 1;
  localparam int IDLE = 2;
  localparam int RUN = 3;
  localparam int FLUSH_DRAIN = 4;
  localparam int FLUSH_WALK = 5;
  localparam int FLUSH_WAIT = 6;

  localparam logic [1:0] KIND_FLUSH = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  logic [6:0] state;
  logic [6:0] state_next;
  logic       in_init;
  logic       walking;
  logic       walk_last;
  logic       take_start;
  logic       take_flush;
  logic       flush_done_seen;
  logic       flush_end;

  assign in_init = state[INIT_WALK] | state[INIT_WAIT];
  assign walking = state[INIT_WALK] | state[FLUSH_WALK];
  assign walk_last = walking & ~freeze & (walk_bin == 7'd127);
  assign flush_end = state[FLUSH_WAIT] & (flush_done | flush_done_seen);

  // commands: a start waits for the end of init, others are taken at once
  assign take_start = command_pending & ~command_flush & state[IDLE];
  assign take_flush = command_pending & command_flush & state[RUN];
  assign command_take = command_pending & (command_flush | ~in_init);
  assign command_refused = ~take_start & ~take_flush;

  always_comb begin
    state_next = state;
    if (state[INIT_WALK] & walk_last) begin
      state_next = 7'd1 << INIT_WAIT;
    end
    if (state[INIT_WAIT] & init_done) begin
      state_next = 7'd1 << IDLE;
    end
    if (take_start) begin
      state_next = 7'd1 << RUN;
    end
    if (take_flush) begin
      state_next = 7'd1 << FLUSH_DRAIN;
    end
    if (state[FLUSH_DRAIN] & walker_idle) begin
      state_next = 7'd1 << FLUSH_WALK;
    end
    if (state[FLUSH_WALK] & walk_last) begin
      state_next = 7'd1 << FLUSH_WAIT;
    end
    if (flush_end) begin
      state_next = 7'd1 << IDLE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= 7'd1 << INIT_WALK;
    end else begin
      state <= state_next;
    end
  end

  // bin walk for clear and flush entries, held with the walker
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_bin <= 7'd0;
    end else if (walking & ~freeze) begin
      walk_bin <= walk_bin + 7'd1;
    end
  end

  assign walk_valid = walking;
  assign walk_kind = state[FLUSH_WALK] ? KIND_FLUSH : KIND_CLEAR;

  // frame flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
      frame_start <= 1'b0;
      flushing <= 1'b0;
      flush_done_seen <= 1'b0;
      status_done <= 1'b0;
    end else begin
      accept_enable <= state_next[RUN];
      frame_start <= take_start;
      if (take_flush) begin
        flushing <= 1'b1;
      end else if (flush_done) begin
        flushing <= 1'b0;
      end
      if (take_start) begin
        flush_done_seen <= 1'b0;
      end else if (flushing & flush_done) begin
        flush_done_seen <= 1'b1;
      end
      if (take_start) begin
        status_done <= 1'b0;
      end else if (flush_end) begin
        status_done <= 1'b1;
      end
    end
  end

  // frame configuration, copied at start
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      list_base <= 31'd0;
      pool_base <= 31'd0;
      pool_chunks <= 24'd0;
    end else if (take_start) begin
      list_base <= command_list_base;
      pool_base <= command_pool_base;
      pool_chunks <= command_pool_chunks;
    end
  end

  // status levels, registered because they feed synchronizers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_ready <= 1'b0;
      status_frame_open <= 1'b0;
      status_flushing <= 1'b0;
      status_run <= 1'b0;
    end else begin
      status_ready <= state_next[IDLE];
      status_frame_open <= state_next[RUN] | state_next[FLUSH_DRAIN] | state_next[FLUSH_WALK] | state_next[FLUSH_WAIT];
      status_flushing <= state_next[FLUSH_DRAIN] | state_next[FLUSH_WALK] | state_next[FLUSH_WAIT];
      status_run <= state_next[RUN];
    end
  end

  // checks
  walk_only_when_idle: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) walk_valid |-> walker_idle);
  no_accept_outside_run: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) accept_enable |-> state[RUN]);
  state_one_hot: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) $onehot(state));

endmodule
