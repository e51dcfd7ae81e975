module pic_write_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // push from the arbiter
  input  logic         push_valid,
  input  logic [34:0]  push_block,
  input  logic [3:0]   push_strobe,
  input  logic [255:0] push_data,
  output logic         push_ready,

  // prefetched head for the AXI master
  output logic         head_valid,
  output logic [34:0]  head_block,
  output logic [3:0]   head_strobe,
  output logic [255:0] head_data,
  input  logic         head_take,

  output logic         empty
);

  localparam int PREFETCH = 3;

  // push register
  logic         hold_valid;
  logic [34:0]  hold_block;
  logic [3:0]   hold_strobe;
  logic [255:0] hold_data;
  logic         hold_clock;

  pic_clkgate u_hold_gate (
    .clk    (clk),
    .enable (push_valid),
    .scan_en(scan_en),
    .gclk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_block <= push_block;
    hold_strobe <= push_strobe;
    hold_data <= push_data;
  end

  // pointers
  logic [6:0] tail;
  logic [6:0] head;
  logic [7:0] count;
  logic       read_issue;
  logic       write_issue;
  logic       read_pending;
  logic [1:0] prefetch_count;

  // entry e lives in macro e[0] at address e[6:1]; a push that meets a pop on one
  // macro waits in the push register, because both macros are single port
  assign read_issue = (count != 8'd0) && ({1'b0, prefetch_count} + {2'd0, read_pending} < 3'(PREFETCH));
  assign write_issue = hold_valid && (count != 8'd128) && !(read_issue && (head[0] == tail[0]));
  assign push_ready = !hold_valid || write_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      tail <= '0;
      head <= '0;
      count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (push_valid) begin
        hold_valid <= 1'b1;
      end else if (write_issue) begin
        hold_valid <= 1'b0;
      end
      if (write_issue) begin
        tail <= tail + 7'd1;
      end
      if (read_issue) begin
        head <= head + 7'd1;
      end
      count <= count + 8'(write_issue) - 8'(read_issue);
      read_pending <= read_issue;
    end
  end

  // beat memories
  logic [1:0]       select;
  logic [1:0]       write_select;
  logic [1:0][255:0] macro_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign write_select[bank] = write_issue && (tail[0] == 1'(bank));
    assign select[bank] = write_select[bank] || (read_issue && (head[0] == 1'(bank)));

    pic_sram_1p_64x256 u_beats (
      .clk         (clk),
      .chip_enable (select[bank]),
      .write_enable(write_select[bank]),
      .address     (write_select[bank] ? tail[6:1] : head[6:1]),
      .write_data  (hold_data),
      .read_data   (macro_data[bank])
    );
  end

  // block address and strobes
  logic [38:0] side [128];

  for (genvar entry = 0; entry < 128; entry++) begin : g_side
    logic        side_clock;
    logic [38:0] value;

    pic_clkgate u_gate (
      .clk    (clk),
      .enable (write_issue && (tail == 7'(entry))),
      .scan_en(scan_en),
      .gclk   (side_clock)
    );

    always_ff @(posedge side_clock) begin
      value <= {hold_block, hold_strobe};
    end

    assign side[entry] = value;
  end

  // read stage
  logic        read_bank;
  logic [38:0] read_side;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank <= head[0];
      read_side <= side[head];
    end
  end

  // prefetch buffer
  logic [294:0] prefetch [PREFETCH];
  logic [1:0]   prefetch_write;
  logic [1:0]   prefetch_read;

  for (genvar entry = 0; entry < PREFETCH; entry++) begin : g_prefetch
    logic         prefetch_clock;
    logic [294:0] value;

    pic_clkgate u_gate (
      .clk    (clk),
      .enable (read_pending && (prefetch_write == 2'(entry))),
      .scan_en(scan_en),
      .gclk   (prefetch_clock)
    );

    always_ff @(posedge prefetch_clock) begin
      value <= {read_side, macro_data[read_bank]};
    end

    assign prefetch[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
    end else begin
      if (read_pending) begin
        prefetch_write <= (prefetch_write == 2'(PREFETCH - 1)) ? 2'd0 : prefetch_write + 2'd1;
      end
      if (head_take) begin
        prefetch_read <= (prefetch_read == 2'(PREFETCH - 1)) ? 2'd0 : prefetch_read + 2'd1;
      end
      prefetch_count <= prefetch_count + 2'(read_pending) - 2'(head_take);
    end
  end

  logic [294:0] head_beat;

  always_comb begin
    head_beat = '0;
    for (int entry = 0; entry < PREFETCH; entry++) begin
      if (prefetch_read == 2'(entry)) begin
        head_beat = prefetch[entry];
      end
    end
  end

  assign head_valid = prefetch_count != 2'd0;
  assign head_block = head_beat[294:260];
  assign head_strobe = head_beat[259:256];
  assign head_data = head_beat[255:0];
  assign empty = !hold_valid && (count == 8'd0) && !read_pending && (prefetch_count == 2'd0);

  // checks
  queue_within_depth: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    count <= 8'd128);

  push_only_when_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push_valid |-> push_ready);

  one_access_a_macro: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(write_issue && read_issue && (head[0] == tail[0])));

  waiting_push_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    hold_valid && !write_issue |=> hold_valid && $stable(hold_data) && $stable(hold_block) && $stable(hold_strobe));

  take_only_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    head_take |-> head_valid);

endmodule
