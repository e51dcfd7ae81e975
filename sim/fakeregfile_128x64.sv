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

  // Frozen-cycle check, for a bench that sets pic_tb_regfile_pkg's judging and frozen: at an edge of
  // a frozen cycle (the lane's stall register high) neither enable may be high, nor unknown. The
  // counts let the bench see that every macro was judged, at each frozen edge, and that its reads
  // and writes at the other edges match the entries that the bench gave.
  int unsigned macro_id = 0;

  initial begin
    macro_id = pic_tb_regfile_pkg::register_macro($sformatf("%m"));
  end

  always @(posedge rclk) begin
    if (pic_tb_regfile_pkg::judging) begin
      if (pic_tb_regfile_pkg::frozen) begin
        pic_tb_regfile_pkg::frozen_read_edges[macro_id]++;
        frozen_read: assert (ren_in === 1'b0)
          else $error("read enable %b at address %0d in a frozen cycle", ren_in, raddr_in);
      end else if (ren_in === 1'b1) begin
        pic_tb_regfile_pkg::reads[macro_id]++;
      end
    end
  end

  always @(posedge wclk) begin
    if (pic_tb_regfile_pkg::judging) begin
      if (pic_tb_regfile_pkg::frozen) begin
        pic_tb_regfile_pkg::frozen_write_edges[macro_id]++;
        frozen_write: assert (wen_in === 1'b0)
          else $error("write enable %b at address %0d in a frozen cycle", wen_in, waddr_in);
      end else if (wen_in === 1'b1) begin
        pic_tb_regfile_pkg::writes[macro_id]++;
      end
    end
  end

endmodule
