// ============================================================
// alehoof_acq.sv    Acquisition memory and band recombiner top
// ============================================================

module alehoof_acq #(
  parameter int TAPS = 8
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk_rd,
  input  logic        rst_rd_n,
  input  logic        scan_clk,

  input  logic [31:0] adc_lo_data,
  input  logic        adc_lo_valid,
  input  logic [31:0] adc_hi_data,
  input  logic        adc_hi_valid,
  input  logic        adc_trigger,
  input  logic        adc_sync,

  output logic [31:0] rd_data,
  output logic        rd_valid,
  input  logic        rd_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  // Chains are stitched after synthesis, so scan_in has no load here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int DATAPATH_LATENCY = 5;

  // ----------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------

  logic smp_clock;
  logic ahb_clock;
  logic rd_clock;
  logic smp_reset_n;
  logic ahb_reset_n;
  logic rd_reset_n;

  clock_mux u_clk_smp_mux (
    .clk_func (clk_smp),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (smp_clock)
  );

  clock_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (ahb_clock)
  );

  clock_mux u_clk_rd_mux (
    .clk_func (clk_rd),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (rd_clock)
  );

  reset_sync u_rst_smp_sync (
    .clk       (smp_clock),
    .rst_n_in  (rst_smp_n),
    .test_mode (test_mode),
    .rst_n_out (smp_reset_n)
  );

  reset_sync u_hresetn_sync (
    .clk       (ahb_clock),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (ahb_reset_n)
  );

  reset_sync u_rst_rd_sync (
    .clk       (rd_clock),
    .rst_n_in  (rst_rd_n),
    .test_mode (test_mode),
    .rst_n_out (rd_reset_n)
  );

  assign scan_out = 8'd0;

  // ----------------------------------------------------------
  // Interconnect
  // ----------------------------------------------------------

  logic                 cfg_arm;
  logic [3:0]           cfg_slot_log2;
  logic [11:0]          cfg_post;

  logic                 slot_avail;
  logic [5:0]           slot_index;
  logic                 slot_take;
  logic                 slot_drop;
  logic                 seg_close;
  logic [63:0]          seg_desc;
  logic                 capture_busy;
  logic                 trigger_lost;
  logic [7:0]           gap_count;

  logic                 wr_valid;
  logic [11:0]          wr_addr;
  logic [63:0]          wr_data;
  logic                 bank_rd_req;
  logic [11:0]          bank_rd_addr;
  logic                 bank_rd_grant;
  logic                 bank_rd_data_valid;
  logic [63:0]          bank_rd_data;

  logic                 seg_ready;
  logic                 desc_req;
  logic                 desc_ack;
  logic [63:0]          desc_data;
  logic [5:0]           desc_index;
  logic                 rb_req;
  logic [5:0]           rb_index;
  logic                 rb_ack;
  logic [63:0]          rb_data;
  logic [6:0]           head;
  logic [6:0]           read;
  logic [6:0]           tail;
  logic [6:0]           occupied;
  logic [6:0]           unread;

  logic                 beat_valid;
  logic [1:0]           beat_kind;
  logic [5:0]           beat_index;
  logic [23:0]          beat_header;
  logic [7:0]           beat_lo;
  logic [7:0]           beat_hi;
  logic [31:0]          beat_seed;
  logic                 warm_load;
  logic [63:0]          warm_lo;
  logic [63:0]          warm_hi;
  logic                 prep_busy;
  logic                 seg_go;

  logic [31:0]          pend_freq;
  logic [2*TAPS*10-1:0] pend_coef_lo;
  logic [2*TAPS*10-1:0] pend_coef_hi;

  logic [21:0]          y_lo_even;
  logic [21:0]          y_lo_odd;
  logic [21:0]          y_hi_even;
  logic [21:0]          y_hi_odd;
  logic [11:0]          mix_low_even;
  logic [21:0]          mix_high_even;
  logic [11:0]          mix_low_odd;
  logic [21:0]          mix_high_odd;
  logic                 out_valid;
  logic [31:0]          out_word;

  logic                 out_write;
  logic [4:0]           fifo_space;
  logic                 replay;
  logic                 seg_accepted;

  logic                 reg_req;
  logic                 reg_write;
  logic [11:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 reg_err;

  // ----------------------------------------------------------
  // Capture and memory
  // ----------------------------------------------------------

  capture u_capture (
    .clk           (smp_clock),
    .rst_n         (smp_reset_n),
    .adc_lo_data   (adc_lo_data),
    .adc_lo_valid  (adc_lo_valid),
    .adc_hi_data   (adc_hi_data),
    .adc_hi_valid  (adc_hi_valid),
    .adc_trigger   (adc_trigger),
    .adc_sync      (adc_sync),
    .cfg_arm       (cfg_arm),
    .cfg_slot_log2 (cfg_slot_log2),
    .cfg_post      (cfg_post),
    .slot_avail    (slot_avail),
    .slot_index    (slot_index),
    .slot_take     (slot_take),
    .slot_drop     (slot_drop),
    .seg_close     (seg_close),
    .seg_desc      (seg_desc),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .capture_busy  (capture_busy),
    .trigger_lost  (trigger_lost),
    .gap_count     (gap_count)
  );

  segment_table u_segment_table (
    .clk           (smp_clock),
    .rst_n         (smp_reset_n),
    .cfg_slot_log2 (cfg_slot_log2),
    .slot_take     (slot_take),
    .slot_drop     (slot_drop),
    .seg_close     (seg_close),
    .seg_desc      (seg_desc),
    .slot_avail    (slot_avail),
    .slot_index    (slot_index),
    .seg_ready     (seg_ready),
    .desc_req      (desc_req),
    .desc_ack      (desc_ack),
    .desc_data     (desc_data),
    .desc_index    (desc_index),
    .seg_accepted  (seg_accepted),
    .replay        (replay),
    .rb_req        (rb_req),
    .rb_index      (rb_index),
    .rb_ack        (rb_ack),
    .rb_data       (rb_data),
    .head          (head),
    .read          (read),
    .tail          (tail),
    .occupied      (occupied),
    .unread        (unread)
  );

  bank_array u_bank_array (
    .clk           (smp_clock),
    .rst_n         (smp_reset_n),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_req        (bank_rd_req),
    .rd_addr       (bank_rd_addr),
    .rd_grant      (bank_rd_grant),
    .rd_data_valid (bank_rd_data_valid),
    .rd_data       (bank_rd_data)
  );

  // ----------------------------------------------------------
  // Recombiner
  // ----------------------------------------------------------

  read_sequencer #(
    .TAPS             (TAPS),
    .DATAPATH_LATENCY (DATAPATH_LATENCY)
  ) u_read_sequencer (
    .clk           (smp_clock),
    .rst_n         (smp_reset_n),
    .cfg_slot_log2 (cfg_slot_log2),
    .cfg_post      (cfg_post),
    .pend_freq     (pend_freq),
    .seg_ready     (seg_ready),
    .desc_req      (desc_req),
    .desc_ack      (desc_ack),
    .desc_data     (desc_data),
    .desc_index    (desc_index),
    .rd_req        (bank_rd_req),
    .rd_addr       (bank_rd_addr),
    .rd_grant      (bank_rd_grant),
    .rd_data_valid (bank_rd_data_valid),
    .rd_data       (bank_rd_data),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_index    (beat_index),
    .beat_header   (beat_header),
    .beat_lo       (beat_lo),
    .beat_hi       (beat_hi),
    .beat_seed     (beat_seed),
    .warm_load     (warm_load),
    .warm_lo       (warm_lo),
    .warm_hi       (warm_hi),
    .prep_busy     (prep_busy),
    .fifo_space    (fifo_space),
    .out_write     (out_write),
    .replay        (replay)
  );

  interpolator #(
    .TAPS (TAPS)
  ) u_interp_lo (
    .clk         (smp_clock),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_kind   (beat_kind),
    .beat_sample (beat_lo),
    .warm_load   (warm_load),
    .warm_word   (warm_lo),
    .pend_coef   (pend_coef_lo),
    .y_even      (y_lo_even),
    .y_odd       (y_lo_odd)
  );

  interpolator #(
    .TAPS (TAPS)
  ) u_interp_hi (
    .clk         (smp_clock),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_kind   (beat_kind),
    .beat_sample (beat_hi),
    .warm_load   (warm_load),
    .warm_word   (warm_hi),
    .pend_coef   (pend_coef_hi),
    .y_even      (y_hi_even),
    .y_odd       (y_hi_odd)
  );

  nco_mixer u_nco_mixer (
    .clk           (smp_clock),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_seed     (beat_seed),
    .pend_freq     (pend_freq),
    .y_hi_even     (y_hi_even),
    .y_hi_odd      (y_hi_odd),
    .y_lo_even     (y_lo_even),
    .y_lo_odd      (y_lo_odd),
    .mix_low_even  (mix_low_even),
    .mix_high_even (mix_high_even),
    .mix_low_odd   (mix_low_odd),
    .mix_high_odd  (mix_high_odd)
  );

  recombine_sum u_recombine_sum (
    .clk           (smp_clock),
    .rst_n         (smp_reset_n),
    .flush         (replay),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_index    (beat_index),
    .beat_header   (beat_header),
    .mix_low_even  (mix_low_even),
    .mix_high_even (mix_high_even),
    .mix_low_odd   (mix_low_odd),
    .mix_high_odd  (mix_high_odd),
    .out_valid     (out_valid),
    .out_word      (out_word)
  );

  // Settings change over at the HEAD0 beat
  assign seg_go = beat_valid & (beat_kind == 2'd0);

  // ----------------------------------------------------------
  // Readout
  // ----------------------------------------------------------

  output_fifo u_output_fifo (
    .test_mode    (test_mode),
    .clk_smp      (smp_clock),
    .rst_smp_n    (smp_reset_n),
    .out_valid    (out_valid),
    .out_word     (out_word),
    .out_write    (out_write),
    .fifo_space   (fifo_space),
    .replay       (replay),
    .seg_accepted (seg_accepted),
    .clk_rd       (rd_clock),
    .rst_rd_n     (rd_reset_n),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready)
  );

  // ----------------------------------------------------------
  // Register access
  // ----------------------------------------------------------

  ahb_slave u_ahb_slave (
    .hclk          (ahb_clock),
    .hreset_n      (ahb_reset_n),
    .hreset_pin_n  (hresetn),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_smp       (smp_clock),
    .rst_smp_n     (smp_reset_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  control_regs #(
    .TAPS (TAPS)
  ) u_control_regs (
    .clk           (smp_clock),
    .rst_n         (smp_reset_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .cfg_arm       (cfg_arm),
    .cfg_slot_log2 (cfg_slot_log2),
    .cfg_post      (cfg_post),
    .capture_busy  (capture_busy),
    .trigger_lost  (trigger_lost),
    .gap_count     (gap_count),
    .head          (head),
    .read          (read),
    .tail          (tail),
    .occupied      (occupied),
    .unread        (unread),
    .rb_req        (rb_req),
    .rb_index      (rb_index),
    .rb_ack        (rb_ack),
    .rb_data       (rb_data),
    .prep_busy     (prep_busy),
    .seg_go        (seg_go),
    .pend_freq     (pend_freq),
    .pend_coef_lo  (pend_coef_lo),
    .pend_coef_hi  (pend_coef_hi)
  );

endmodule
