module pic_chunk_pointer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            frame_start,
  input  logic [30:0]     pool_base,
  input  logic [23:0]     pool_chunks,
  input  logic [7:0]      request,
  output logic [7:0]      grant,
  output logic [7:0]      grant_null,
  output logic [7:0][30:0] grant_chunk,
  output logic [23:0]     pool_used,
  output logic            pool_overflow
);

  // request capture
  logic [7:0] request_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= '0;
    end else begin
      request_held <= request;
    end
  end

  // lane order
  logic [23:0]      remaining;
  logic [30:0]      next_chunk;
  logic [3:0]       ahead [8];
  logic [7:0]       served;
  logic [3:0]       taken;

  always_comb begin
    ahead[0] = 4'd0;
    for (int lane = 1; lane < 8; lane++) begin
      ahead[lane] = ahead[lane-1] + 4'(request_held[lane-1]);
    end
    taken = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      served[lane] = request_held[lane] && ({20'd0, ahead[lane]} < remaining);
      taken = taken + 4'(served[lane]);
    end
  end

  // the frame's pool_base and pool_chunks are valid from the frame_start cycle on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_used <= '0;
      remaining <= '0;
      next_chunk <= '0;
    end else if (frame_start) begin
      pool_used <= '0;
      remaining <= pool_chunks;
      next_chunk <= pool_base;
    end else begin
      pool_used <= pool_used + {20'd0, taken};
      remaining <= remaining - {20'd0, taken};
      next_chunk <= next_chunk + {27'd0, taken};
    end
  end

  // grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      pool_overflow <= 1'b0;
    end else begin
      grant <= request_held;
      if (frame_start) begin
        pool_overflow <= 1'b0;
      end else if ((request_held & ~served) != '0) begin
        pool_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      grant_null[lane] <= !served[lane];
      grant_chunk[lane] <= next_chunk + {27'd0, ahead[lane]};
    end
  end

  pool_never_exceeded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !frame_start |-> {20'd0, taken} <= remaining);

endmodule
