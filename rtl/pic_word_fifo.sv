module pic_word_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 24,
  parameter int THRESHOLD = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [1:0]            push_count,
  input  logic [1:0][WIDTH-1:0] push_data,
  input  logic                  permit,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data,
  output logic                  above_threshold
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer, input logic [1:0] amount);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + {{(POINTER_BITS-1){1'b0}}, amount};
    if (sum >= (POINTER_BITS+1)'(DEPTH)) begin
      sum = sum - (POINTER_BITS+1)'(DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    pop;

  assign pop = permit && (count != '0);
  assign above_threshold = count > COUNT_BITS'(THRESHOLD);

  // storage, up to two words an edge
  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      storage[write_pointer] <= push_data[0];
    end
    if (push_count == 2'd2) begin
      storage[step(write_pointer, 2'd1)] <= push_data[1];
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= step(write_pointer, push_count);
      read_pointer <= step(read_pointer, {1'b0, pop});
      count <= count + COUNT_BITS'(push_count) - COUNT_BITS'(pop);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop;
    end
  end

  // read select over the 24 entries only, so no index falls outside the storage
  logic [WIDTH-1:0] head;

  always_comb begin
    head = storage[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        head = storage[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= head;
    end
  end

  // the checks below wait until the registered reset has been seen low once
  logic reset_seen;

  pic_reset_seen u_reset_seen (
    .clk     (clk),
    .reset_n (reset_n),
    .seen    (reset_seen)
  );

  no_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
    (COUNT_BITS+1)'(count) + (COUNT_BITS+1)'(push_count) <= (COUNT_BITS+1)'(DEPTH));

endmodule
