module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // read data holds while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // nonblocking update, so a read at the same edge returns the old word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // idle read check
  int unsigned idle_bin = 0;
  bit idle_check = 1'b0;
  int unsigned read_edges = 0;

  initial begin
    idle_check = $value$plusargs("idle_bin=%d", idle_bin) != 0;
  end

  // Leave the first six edges unjudged. From a random start the lane can read any address until
  // the registered reset reaches its entry register, three edges after the reset pin falls.
  always @(posedge rclk) begin
    if (read_edges < 6) begin
      read_edges <= read_edges + 1;
    end else if (idle_check) begin
      idle_read: assert (!(ren_in && raddr_in == idle_bin[6:0]))
        else $error("read at address %0d, the idle bin, which no entry of this run uses", idle_bin);
    end
  end

endmodule
