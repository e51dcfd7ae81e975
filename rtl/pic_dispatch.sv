module pic_dispatch (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       freeze,
  input  logic [8*106-1:0] entry,
  output logic [7:0]       entry_valid,
  output logic [15:0]      entry_kind,
  output logic [55:0]      entry_bin,
  output logic [767:0]     entry_index
);

  // stage p sits under partition p, holds lanes 2p to 7 and drives the pins of lanes 2p and 2p+1
  logic [8*106-1:0] stage0;
  logic [6*106-1:0] stage1;
  logic [4*106-1:0] stage2;
  logic [2*106-1:0] stage3;
  logic [3:0]       stage_clock;
  logic [3:0]       stage_enable;

  assign stage_enable = ~freeze | {4{~rst_n}};

  for (genvar stage = 0; stage < 4; stage++) begin : g_gate
    pic_clkgate u_stage_gate (
      .clk    (core_clk),
      .enable (stage_enable[stage]),
      .scan_en(scan_en),
      .gclk   (stage_clock[stage])
    );
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_stage0
    always_ff @(posedge stage_clock[0]) begin
      if (!rst_n) begin
        stage0[lane*106+105] <= 1'b0;
      end else begin
        stage0[lane*106+105] <= entry[lane*106+105];
      end
    end

    always_ff @(posedge stage_clock[0]) begin
      stage0[lane*106 +: 105] <= entry[lane*106 +: 105];
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_stage1
    always_ff @(posedge stage_clock[1]) begin
      if (!rst_n) begin
        stage1[lane*106+105] <= 1'b0;
      end else begin
        stage1[lane*106+105] <= stage0[(lane+2)*106+105];
      end
    end

    always_ff @(posedge stage_clock[1]) begin
      stage1[lane*106 +: 105] <= stage0[(lane+2)*106 +: 105];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_stage2
    always_ff @(posedge stage_clock[2]) begin
      if (!rst_n) begin
        stage2[lane*106+105] <= 1'b0;
      end else begin
        stage2[lane*106+105] <= stage1[(lane+2)*106+105];
      end
    end

    always_ff @(posedge stage_clock[2]) begin
      stage2[lane*106 +: 105] <= stage1[(lane+2)*106 +: 105];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_stage3
    always_ff @(posedge stage_clock[3]) begin
      if (!rst_n) begin
        stage3[lane*106+105] <= 1'b0;
      end else begin
        stage3[lane*106+105] <= stage2[(lane+2)*106+105];
      end
    end

    always_ff @(posedge stage_clock[3]) begin
      stage3[lane*106 +: 105] <= stage2[(lane+2)*106 +: 105];
    end
  end

  // partition pins
  logic [8*106-1:0] pins;

  assign pins = {stage3, stage2[2*106-1:0], stage1[2*106-1:0], stage0[2*106-1:0]};

  for (genvar lane = 0; lane < 8; lane++) begin : g_pins
    assign entry_valid[lane] = pins[lane*106+105];
    assign entry_kind[lane*2 +: 2] = pins[lane*106+103 +: 2];
    assign entry_bin[lane*7 +: 7] = pins[lane*106+96 +: 7];
    assign entry_index[lane*96 +: 96] = pins[lane*106 +: 96];
  end

endmodule
