module pic_walker (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               rst_async_n,
  input  logic               scan_en,
  input  logic               freeze,
  input  logic               accept_enable,
  input  logic               frame_start,
  input  logic               prim_valid,
  output logic               prim_ready,
  input  logic [115:0]       prim_data,
  input  logic               walk_valid,
  input  logic [1:0]         walk_kind,
  input  logic [6:0]         walk_bin,
  output logic               idle,
  output logic [15:0]        empty_boxes,
  output logic [8*106-1:0]   entry
);

  // incoming box
  logic [4:0] in_x_min;
  logic [4:0] in_y_min;
  logic [4:0] in_x_max;
  logic [4:0] in_y_max;

  assign in_x_min = prim_data[100:96];
  assign in_y_min = prim_data[105:101];
  assign in_x_max = prim_data[110:106];
  assign in_y_max = prim_data[115:111];

  // first-window test, registered with the box
  logic in_narrow;
  logic in_last;

  assign in_narrow = {1'b0, in_x_min} + 6'd4 > {1'b0, in_x_max};
  assign in_last = (in_x_min > in_x_max) | (in_y_min > in_y_max) | (in_narrow & ({1'b0, in_y_min} + 6'd2 > {1'b0, in_y_max}));

  // current primitive and window
  logic        current_valid;
  logic        current_last;
  logic        current_empty;
  logic        first_window;
  logic        first_last;
  logic        step_last;
  logic        narrow;
  logic [95:0] current_index;
  logic [4:0]  x_min;
  logic [4:0]  y_min;
  logic [4:0]  x_max;
  logic [4:0]  y_max;
  logic [5:0]  window_x;
  logic [5:0]  window_y;
  logic        ready_internal;
  logic        accept;
  logic        advance;

  assign current_empty = (x_min > x_max) | (y_min > y_max);
  assign current_last = first_window ? first_last : step_last;

  assign ready_internal = accept_enable & ~freeze & (~current_valid | current_last);
  assign accept = prim_valid & ready_internal;
  assign advance = current_valid & ~freeze;
  assign prim_ready = rst_async_n & ready_internal;
  assign idle = ~current_valid;

  // next window, row of windows by row
  // the box edges less 2, 4 and 8 are registered at the load, so the window step and its last-window
  // tests need no adder ahead of the compares
  logic [4:0] x_limit4;
  logic [4:0] x_limit8;
  logic [4:0] y_limit2;
  logic [4:0] y_limit4;
  logic       x_reach4;
  logic       x_reach8;
  logic       y_reach2;
  logic       y_reach4;
  logic       row_continues;
  logic [5:0] next_x;
  logic [5:0] next_y;
  logic       last_in_row;
  logic       last_below;
  logic       next_last;

  assign row_continues = x_reach4 & (window_x <= {1'b0, x_limit4});
  assign next_x = row_continues ? window_x + 6'd4 : {1'b0, x_min};
  assign next_y = row_continues ? window_y : window_y + 6'd2;
  assign last_in_row = ~(x_reach8 & (window_x <= {1'b0, x_limit8})) & ~(y_reach2 & (window_y <= {1'b0, y_limit2}));
  assign last_below = narrow & ~(y_reach4 & (window_y <= {1'b0, y_limit4}));
  assign next_last = row_continues ? last_in_row : last_below;

  // the box registers load whenever the walker is ready, valid or not, to keep prim_valid off their
  // enables, and current_valid gates every use of them
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (ready_internal) begin
      current_valid <= prim_valid;
    end else if (advance & current_last) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_window <= 1'b0;
      first_last <= 1'b0;
      step_last <= 1'b0;
    end else if (ready_internal) begin
      first_window <= 1'b1;
      first_last <= in_last;
    end else if (advance) begin
      first_window <= 1'b0;
      step_last <= next_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ready_internal) begin
      current_index <= prim_data[95:0];
      x_min <= in_x_min;
      y_min <= in_y_min;
      x_max <= in_x_max;
      y_max <= in_y_max;
      window_x <= {1'b0, in_x_min};
      window_y <= {1'b0, in_y_min};
      narrow <= in_narrow;
      x_limit4 <= in_x_max - 5'd4;
      x_limit8 <= in_x_max - 5'd8;
      y_limit2 <= in_y_max - 5'd2;
      y_limit4 <= in_y_max - 5'd4;
      x_reach4 <= in_x_max >= 5'd4;
      x_reach8 <= in_x_max >= 5'd8;
      y_reach2 <= in_y_max >= 5'd2;
      y_reach4 <= in_y_max >= 5'd4;
    end else if (advance) begin
      window_x <= next_x;
      window_y <= next_y;
    end
  end

  // tiles of the window, one per lane
  logic [8*106-1:0] entry_next;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    localparam logic [1:0] LANE_X = 2'(lane % 4);
    localparam logic       LANE_Y = 1'(lane / 4);

    logic [1:0] offset_x;
    logic       offset_y;
    logic [5:0] tile_x;
    logic [5:0] tile_y;
    logic       in_box;
    logic       code_valid;

    assign offset_x = LANE_X - window_x[1:0];
    assign offset_y = LANE_Y ^ window_y[0];
    assign tile_x = window_x + {4'd0, offset_x};
    assign tile_y = window_y + {5'd0, offset_y};
    assign in_box = (tile_x <= {1'b0, x_max}) & (tile_y <= {1'b0, y_max});
    assign code_valid = current_valid & ~current_empty & in_box;

    always_comb begin
      if (walk_valid) begin
        entry_next[lane*106 +: 106] = {1'b1, walk_kind, walk_bin, 96'd0};
      end else begin
        entry_next[lane*106 +: 106] = {code_valid, 2'd0, tile_y[4:1], tile_x[4:2], current_index};
      end
    end
  end

  // entry register, frozen with the lanes
  logic entry_clock;
  logic entry_enable;

  assign entry_enable = ~freeze | ~rst_n;

  pic_clkgate u_entry_gate (
    .clk    (core_clk),
    .enable (entry_enable),
    .scan_en(scan_en),
    .gclk   (entry_clock)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_entry
    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        entry[lane*106+105] <= 1'b0;
      end else begin
        entry[lane*106+105] <= entry_next[lane*106+105];
      end
    end

    always_ff @(posedge entry_clock) begin
      entry[lane*106 +: 105] <= entry_next[lane*106 +: 105];
    end
  end

  // empty box count, saturating, cleared by the frame start
  logic loaded;
  logic empty_accepted;
  logic empty_full;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= accept;
    end
  end

  assign empty_accepted = loaded & current_empty;

  always_ff @(posedge core_clk) begin
    if (!rst_n | frame_start) begin
      empty_full <= 1'b0;
    end else if (empty_accepted & (empty_boxes == 16'hfffe)) begin
      empty_full <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n | frame_start) begin
      empty_boxes <= 16'd0;
    end else if (empty_accepted & ~empty_full) begin
      empty_boxes <= empty_boxes + 16'd1;
    end
  end

  // checks
  no_accept_when_frozen: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) freeze |-> !(prim_valid && prim_ready));
  entry_held_when_frozen: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) freeze |=> $stable(entry));

endmodule
