module pic_ahb_regs (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        ahb_hsel,
  input  logic [7:2]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        core_running,
  output logic        command_send,
  output logic        command_flush,
  output logic [30:0] list_base,
  output logic [30:0] pool_base,
  output logic [23:0] pool_chunks,
  input  logic        command_busy,
  input  logic        command_refused,
  input  logic        core_ready,
  input  logic        core_frame_open,
  input  logic        core_flushing,
  input  logic        core_run,
  input  logic        core_done,
  input  logic        core_axi_error,
  input  logic        core_pool_overflow,
  input  logic [23:0] core_pool_used,
  input  logic [15:0] core_empty_boxes,
  input  logic        temperature_update,
  input  logic [9:0]  temperature_code
);

  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] LIST_BASE_LO = 6'h02;
  localparam logic [5:0] LIST_BASE_HI = 6'h03;
  localparam logic [5:0] POOL_BASE_LO = 6'h04;
  localparam logic [5:0] POOL_BASE_HI = 6'h05;
  localparam logic [5:0] POOL_CHUNKS = 6'h06;
  localparam logic [5:0] POOL_USED = 6'h07;
  localparam logic [5:0] EMPTY_BOXES = 6'h08;
  localparam logic [5:0] TEMPERATURE = 6'h09;

  // address phase
  // these flops have no reset: an address phase taken while the register file is in reset, or one
  // whose data phase the reset meets, is held while ahb_hreadyout is low and performed when the
  // internal reset ends, and the bus's own HREADY gives them a value at the first edge in reset
  logic       access_valid;
  logic       access_write;
  logic       access_word;
  logic [5:0] access_offset;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      access_valid <= ahb_hsel & ahb_htrans[1];
      access_write <= ahb_hwrite;
      access_word <= ahb_hsize == 3'd2;
      access_offset <= ahb_haddr[7:2];
    end
  end

  // data phase
  logic error_second;
  logic error_first;
  logic perform;
  logic write;

  assign error_first = access_valid & ~access_word & ~error_second;
  assign perform = rst_n & access_valid & access_word;
  assign write = perform & access_write;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = rst_async_n & ~error_first;
  assign ahb_hresp = rst_n & access_valid & ~access_word;

  // commands
  logic command_start_bit;
  logic command_flush_bit;
  logic start_allowed;
  logic flush_allowed;
  logic control_write;
  logic refused_set;
  logic refused;

  assign control_write = write & (access_offset == CONTROL);
  assign command_start_bit = ahb_hwdata[0] & ~ahb_hwdata[1];
  assign command_flush_bit = ahb_hwdata[1] & ~ahb_hwdata[0];
  assign start_allowed = core_running & ~command_busy & ~core_frame_open;
  // FRAME_OPEN and FLUSHING cross on synchronizers of their own and can be seen apart for a cycle
  // at DONE, so a FLUSH is judged on the single RUN level instead
  assign flush_allowed = core_running & ~command_busy & core_run;
  assign command_send = control_write & ((command_start_bit & start_allowed) | (command_flush_bit & flush_allowed));
  assign command_flush = command_flush_bit;

  // a command refused at the bus, refused by the core or dropped by a core reset
  assign refused_set = (control_write & (ahb_hwdata[1:0] != 2'b00) & ~command_send) | command_refused
                     | (~core_running & command_busy);

  // set wins over a clear in the same cycle
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (refused_set) begin
      refused <= 1'b1;
    end else if (write & (access_offset == STATUS) & ahb_hwdata[8]) begin
      refused <= 1'b0;
    end
  end

  // configuration
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      list_base <= 31'd0;
      pool_base <= 31'd0;
      pool_chunks <= 24'd0;
    end else if (write) begin
      case (access_offset)
        LIST_BASE_LO: list_base[22:0] <= ahb_hwdata[31:9];
        LIST_BASE_HI: list_base[30:23] <= ahb_hwdata[7:0];
        POOL_BASE_LO: pool_base[22:0] <= ahb_hwdata[31:9];
        POOL_BASE_HI: pool_base[30:23] <= ahb_hwdata[7:0];
        POOL_CHUNKS: pool_chunks <= ahb_hwdata[23:0];
        default: begin
        end
      endcase
    end
  end

  // temperature
  logic [9:0] temperature;
  logic       temperature_valid;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      temperature <= 10'd0;
      temperature_valid <= 1'b0;
    end else if (temperature_update) begin
      temperature <= temperature_code;
      temperature_valid <= 1'b1;
    end
  end

  // read data
  logic [31:0] status;

  assign status = {21'd0, core_pool_overflow & core_running, core_axi_error & core_running, refused, 2'd0, core_done & core_running, core_flushing & core_running, core_frame_open & core_running, core_ready & core_running, command_busy & core_running, ~core_running};

  always_comb begin
    ahb_hrdata = 32'd0;
    if (access_valid & ~access_write & access_word) begin
      case (access_offset)
        STATUS: ahb_hrdata = status;
        LIST_BASE_LO: ahb_hrdata = {list_base[22:0], 9'd0};
        LIST_BASE_HI: ahb_hrdata = {24'd0, list_base[30:23]};
        POOL_BASE_LO: ahb_hrdata = {pool_base[22:0], 9'd0};
        POOL_BASE_HI: ahb_hrdata = {24'd0, pool_base[30:23]};
        POOL_CHUNKS: ahb_hrdata = {8'd0, pool_chunks};
        POOL_USED: ahb_hrdata = {8'd0, core_pool_used & {24{core_running}}};
        EMPTY_BOXES: ahb_hrdata = {16'd0, core_empty_boxes & {16{core_running}}};
        TEMPERATURE: ahb_hrdata = {15'd0, temperature_valid, 6'd0, temperature};
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

  // checks
  error_is_two_cycles: assert property (@(posedge hclk) disable iff (rst_n !== 1'b1) error_first |=> (ahb_hresp && ahb_hreadyout));
  no_ready_in_reset: assert property (@(posedge hclk) !rst_async_n |-> !ahb_hreadyout);
  okay_performs_access: assert property (@(posedge hclk) (ahb_hreadyout && !ahb_hresp && access_valid) |-> perform);

endmodule
