module pic_word_buffer #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  output logic        word_ready,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [6:0]  word_bin,
  input  logic        word_last,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [6:0]  head_bin,
  output logic        head_last,
  input  logic        head_take,
  output logic        empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + POINTER_BITS'(1);
  endfunction

  // permission credits
  // every permission holds one credit until its word leaves the buffer, or until
  // the cycle in which its word was due passes without one
  logic [COUNT_BITS:0] credits;
  logic [COUNT_BITS:0] credits_free;
  logic                ready_delayed;
  logic                word_due;
  logic                permission_unused;
  logic                ready_next;

  assign permission_unused = word_due && !word_valid;
  assign credits_free = credits + (COUNT_BITS+1)'(head_take) + (COUNT_BITS+1)'(permission_unused);
  assign ready_next = enable && (credits_free != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= (COUNT_BITS+1)'(DEPTH);
      word_ready <= 1'b0;
      ready_delayed <= 1'b0;
      word_due <= 1'b0;
    end else begin
      credits <= credits_free - (COUNT_BITS+1)'(ready_next);
      word_ready <= ready_next;
      ready_delayed <= word_ready;
      word_due <= ready_delayed;
    end
  end

  // input register
  logic        input_valid;
  logic [71:0] input_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= {word_last, word_bin, word_data};
  end

  // storage
  logic [71:0]             storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [71:0] value;

    pic_clkgate u_gate (
      .clk    (clk),
      .enable (input_valid && (write_pointer == POINTER_BITS'(entry))),
      .scan_en(scan_en),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= input_word;
    end

    assign storage[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (input_valid) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (head_take) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + COUNT_BITS'(input_valid) - COUNT_BITS'(head_take);
    end
  end

  // head select, written out so that no pointer value reads past the last entry
  logic [71:0] head_word;

  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_word = storage[entry];
      end
    end
  end

  assign head_valid = count != '0;
  assign head_data = head_word[63:0];
  assign head_bin = head_word[70:64];
  assign head_last = head_word[71];
  assign empty = !input_valid && (count == '0);

  word_permitted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    word_valid |-> word_due);

  buffer_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    input_valid |-> (count != COUNT_BITS'(DEPTH)) || head_take);

  take_only_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    head_take |-> head_valid);

endmodule
