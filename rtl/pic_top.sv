module pic_top (
  input  logic         core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         prim_valid,
  output logic         prim_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0] prim_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [3:0]   axi_awid,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   axi_bresp,
  input  logic         ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // resets
  logic core_reset_n;
  logic core_gate_n;
  logic hclk_reset_n;
  logic core_running;
  logic hclk_running;
  logic core_crossing_n;
  logic hclk_crossing_n;

  pic_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(core_reset_n)
  );

  // a second synchronizer gates the handshake outputs, to keep the core reset tree off their path
  // both assert with the pin and release within a cycle of each other, before any handshake can open
  pic_reset_sync u_core_gate_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(core_gate_n)
  );

  pic_reset_sync u_hclk_reset_sync (
    .clk      (hclk),
    .rst_in_n (hresetn),
    .rst_out_n(hclk_reset_n)
  );

  pic_cdc_reset u_cdc_reset (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .core_rst_pin_n(core_rst_n),
    .hclk          (hclk),
    .hclk_rst_n    (hclk_reset_n),
    .hclk_rst_pin_n(hresetn),
    .core_running  (core_running),
    .hclk_running  (hclk_running)
  );

  // each end of a crossing is cleared while the other side is seen in reset
  assign core_crossing_n = core_reset_n & hclk_running;
  assign hclk_crossing_n = hclk_reset_n & core_running;

  // register file
  logic        command_send;
  logic        command_send_flush;
  logic [30:0] register_list_base;
  logic [30:0] register_pool_base;
  logic [23:0] register_pool_chunks;
  logic        command_busy;
  logic        command_refused_seen;
  logic        seen_ready;
  logic        seen_frame_open;
  logic        seen_flushing;
  logic        seen_run;
  logic        seen_done;
  logic        seen_axi_error;
  logic        seen_pool_overflow;
  logic [23:0] seen_pool_used;
  logic [15:0] seen_empty_boxes;
  logic        temperature_update;
  logic [9:0]  temperature_code;

  pic_ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .rst_n             (hclk_reset_n),
    .rst_async_n       (hclk_reset_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[7:2]),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .core_running      (core_running),
    .command_send      (command_send),
    .command_flush     (command_send_flush),
    .list_base         (register_list_base),
    .pool_base         (register_pool_base),
    .pool_chunks       (register_pool_chunks),
    .command_busy      (command_busy),
    .command_refused   (command_refused_seen),
    .core_ready        (seen_ready),
    .core_frame_open   (seen_frame_open),
    .core_flushing     (seen_flushing),
    .core_run          (seen_run),
    .core_done         (seen_done),
    .core_axi_error    (seen_axi_error),
    .core_pool_overflow(seen_pool_overflow),
    .core_pool_used    (seen_pool_used),
    .core_empty_boxes  (seen_empty_boxes),
    .temperature_update(temperature_update),
    .temperature_code  (temperature_code)
  );

  // crossings
  logic        command_pending;
  logic        command_flush;
  logic [30:0] command_list_base;
  logic [30:0] command_pool_base;
  logic [23:0] command_pool_chunks;
  logic        command_take;
  logic        command_refused;
  logic        status_ready;
  logic        status_frame_open;
  logic        status_flushing;
  logic        status_run;
  logic        status_done;
  logic        axi_error;
  logic        pool_overflow;
  logic [23:0] pool_used;
  logic [15:0] empty_boxes;
  logic        sensor_code_valid;
  logic [9:0]  sensor_code;

  pic_cdc_command u_cdc_command (
    .hclk            (hclk),
    .hclk_rst_n      (hclk_crossing_n),
    .send            (command_send),
    .send_flush      (command_send_flush),
    .send_list_base  (register_list_base),
    .send_pool_base  (register_pool_base),
    .send_pool_chunks(register_pool_chunks),
    .busy            (command_busy),
    .refused_seen    (command_refused_seen),
    .core_clk        (core_clk),
    .core_rst_n      (core_crossing_n),
    .pending         (command_pending),
    .flush           (command_flush),
    .list_base       (command_list_base),
    .pool_base       (command_pool_base),
    .pool_chunks     (command_pool_chunks),
    .take            (command_take),
    .take_refused    (command_refused)
  );

  pic_cdc_status u_cdc_status (
    .hclk              (hclk),
    .hclk_rst_n        (hclk_crossing_n),
    .level_rst_n       (core_running),
    .core_ready        (status_ready),
    .core_frame_open   (status_frame_open),
    .core_flushing     (status_flushing),
    .core_run          (status_run),
    .core_done         (status_done),
    .core_axi_error    (axi_error),
    .core_pool_overflow(pool_overflow),
    .core_pool_used    (pool_used),
    .core_empty_boxes  (empty_boxes),
    .ready             (seen_ready),
    .frame_open        (seen_frame_open),
    .flushing          (seen_flushing),
    .run               (seen_run),
    .done              (seen_done),
    .axi_error         (seen_axi_error),
    .pool_overflow     (seen_pool_overflow),
    .pool_used         (seen_pool_used),
    .empty_boxes       (seen_empty_boxes)
  );

  pic_cdc_temperature u_cdc_temperature (
    .core_clk   (core_clk),
    .core_rst_n (core_crossing_n),
    .code_valid (sensor_code_valid),
    .code       (sensor_code),
    .hclk       (hclk),
    .hclk_rst_n (hclk_crossing_n),
    .update     (temperature_update),
    .update_code(temperature_code)
  );

  // sensor
  logic       sensor_enable;
  logic       sensor_droop_alert;
  logic [9:0] sensor_temp_code;
  logic       sensor_temp_valid;
  logic       droop;

  td_sensor u_sensor (
    .clk        (core_clk),
    .en         (sensor_enable),
    .droop_alert(sensor_droop_alert),
    .temp_code  (sensor_temp_code),
    .temp_valid (sensor_temp_valid)
  );

  pic_sensor_if u_sensor_if (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .sensor_enable(sensor_enable),
    .droop_alert  (sensor_droop_alert),
    .temp_code    (sensor_temp_code),
    .temp_valid   (sensor_temp_valid),
    .droop        (droop),
    .code_valid   (sensor_code_valid),
    .code         (sensor_code)
  );

  // stall distribution
  logic [3:0] hold_request;
  logic [3:0] partition_stall;
  logic [3:0] dispatch_freeze;
  logic       walker_freeze;

  pic_stall u_stall (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .droop          (droop),
    .hold_request   (hold_request),
    .partition_stall(partition_stall),
    .dispatch_freeze(dispatch_freeze),
    .walker_freeze  (walker_freeze)
  );

  // frame control
  logic        walker_idle;
  logic        walk_valid;
  logic [1:0]  walk_kind;
  logic [6:0]  walk_bin;
  logic        init_done;
  logic        flush_done;
  logic        accept_enable;
  logic        frame_start;
  logic        flushing;
  logic [30:0] list_base;
  logic [30:0] pool_base;
  logic [23:0] pool_chunks;

  pic_frame_ctrl u_frame_ctrl (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .freeze             (walker_freeze),
    .command_pending    (command_pending),
    .command_flush      (command_flush),
    .command_list_base  (command_list_base),
    .command_pool_base  (command_pool_base),
    .command_pool_chunks(command_pool_chunks),
    .command_take       (command_take),
    .command_refused    (command_refused),
    .walker_idle        (walker_idle),
    .walk_valid         (walk_valid),
    .walk_kind          (walk_kind),
    .walk_bin           (walk_bin),
    .init_done          (init_done),
    .flush_done         (flush_done),
    .accept_enable      (accept_enable),
    .frame_start        (frame_start),
    .flushing           (flushing),
    .list_base          (list_base),
    .pool_base          (pool_base),
    .pool_chunks        (pool_chunks),
    .status_ready       (status_ready),
    .status_frame_open  (status_frame_open),
    .status_flushing    (status_flushing),
    .status_run         (status_run),
    .status_done        (status_done)
  );

  // walker and dispatch
  logic [8*106-1:0] walker_entry;
  logic [7:0]       entry_valid;
  logic [15:0]      entry_kind;
  logic [55:0]      entry_bin;
  logic [767:0]     entry_index;

  pic_walker u_walker (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .rst_async_n  (core_gate_n),
    .scan_en      (scan_en),
    .freeze       (walker_freeze),
    .accept_enable(accept_enable),
    .frame_start  (frame_start),
    .prim_valid   (prim_valid),
    .prim_ready   (prim_ready),
    .prim_data    (prim_data[115:0]),
    .walk_valid   (walk_valid),
    .walk_kind    (walk_kind),
    .walk_bin     (walk_bin),
    .idle         (walker_idle),
    .empty_boxes  (empty_boxes),
    .entry        (walker_entry)
  );

  pic_dispatch u_dispatch (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .freeze     (dispatch_freeze),
    .entry      (walker_entry),
    .entry_valid(entry_valid),
    .entry_kind (entry_kind),
    .entry_bin  (entry_bin),
    .entry_index(entry_index)
  );

  // partitions, west to east
  logic [7:0]   word_ready;
  logic [7:0]   word_valid;
  logic [511:0] word_data;
  logic [55:0]  word_bin;
  logic [7:0]   word_last;
  logic [7:0]   chain_in [4];
  logic [7:0]   chain_out [4];

  assign chain_in[0] = scan_in[7:0];
  assign chain_in[1] = chain_out[0];
  assign chain_in[2] = chain_out[1];
  assign chain_in[3] = chain_out[2];

  pic_part u_part0 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .stall      (partition_stall[0]),
    .entry_valid(entry_valid[1:0]),
    .entry_kind (entry_kind[3:0]),
    .entry_bin  (entry_bin[13:0]),
    .entry_index(entry_index[191:0]),
    .word_ready (word_ready[1:0]),
    .word_valid (word_valid[1:0]),
    .word_data  (word_data[127:0]),
    .word_bin   (word_bin[13:0]),
    .word_last  (word_last[1:0]),
    .hold_req   (hold_request[0]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[0]),
    .scan_out   (chain_out[0])
  );

  pic_part u_part1 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .stall      (partition_stall[1]),
    .entry_valid(entry_valid[3:2]),
    .entry_kind (entry_kind[7:4]),
    .entry_bin  (entry_bin[27:14]),
    .entry_index(entry_index[383:192]),
    .word_ready (word_ready[3:2]),
    .word_valid (word_valid[3:2]),
    .word_data  (word_data[255:128]),
    .word_bin   (word_bin[27:14]),
    .word_last  (word_last[3:2]),
    .hold_req   (hold_request[1]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[1]),
    .scan_out   (chain_out[1])
  );

  pic_part u_part2 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .stall      (partition_stall[2]),
    .entry_valid(entry_valid[5:4]),
    .entry_kind (entry_kind[11:8]),
    .entry_bin  (entry_bin[41:28]),
    .entry_index(entry_index[575:384]),
    .word_ready (word_ready[5:4]),
    .word_valid (word_valid[5:4]),
    .word_data  (word_data[383:256]),
    .word_bin   (word_bin[41:28]),
    .word_last  (word_last[5:4]),
    .hold_req   (hold_request[2]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[2]),
    .scan_out   (chain_out[2])
  );

  pic_part u_part3 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .stall      (partition_stall[3]),
    .entry_valid(entry_valid[7:6]),
    .entry_kind (entry_kind[15:12]),
    .entry_bin  (entry_bin[55:42]),
    .entry_index(entry_index[767:576]),
    .word_ready (word_ready[7:6]),
    .word_valid (word_valid[7:6]),
    .word_data  (word_data[511:384]),
    .word_bin   (word_bin[55:42]),
    .word_last  (word_last[7:6]),
    .hold_req   (hold_request[3]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[3]),
    .scan_out   (chain_out[3])
  );

  // the top segments of the chains are stitched after placement
  assign scan_out[7:0] = chain_out[3];
  assign scan_out[8] = 1'b0;

  // allocator, beats, write queue and axi master
  pic_writer u_writer (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .rst_async_n  (core_gate_n),
    .scan_en      (scan_en),
    .word_ready   (word_ready),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_bin     (word_bin),
    .word_last    (word_last),
    .frame_start  (frame_start),
    .list_base    (list_base),
    .pool_base    (pool_base),
    .pool_chunks  (pool_chunks),
    .flushing     (flushing),
    .init_done    (init_done),
    .flush_done   (flush_done),
    .axi_error    (axi_error),
    .pool_overflow(pool_overflow),
    .pool_used    (pool_used),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp)
  );

  // single-beat incrementing writes with one id
  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awcache = 4'd0;
  assign axi_awprot = 3'd0;
  assign axi_wlast = 1'b1;

endmodule
