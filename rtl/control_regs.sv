// ============================================================
// control_regs.sv    Register map, setting sets and descriptor readback
// ============================================================

module control_regs #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_err,

  output logic                 cfg_arm,
  output logic [3:0]           cfg_slot_log2,
  output logic [11:0]          cfg_post,
  output logic [31:0]          pend_freq,
  output logic [2*TAPS*10-1:0] pend_coef_lo,
  output logic [2*TAPS*10-1:0] pend_coef_hi,

  input  logic                 prep_busy,
  input  logic                 seg_go,

  input  logic                 capture_busy,
  input  logic                 trigger_lost,
  input  logic [7:0]           gap_count,
  input  logic [6:0]           head,
  input  logic [6:0]           read,
  input  logic [6:0]           tail,
  input  logic [6:0]           occupied,
  input  logic [6:0]           unread,

  output logic                 rb_req,
  output logic [5:0]           rb_index,
  input  logic                 rb_ack,
  input  logic [63:0]          rb_data
);

  localparam int COEFS = 2 * TAPS;

  localparam logic [11:0] ADDR_CTRL     = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_SLOT_CFG = 12'h008;
  localparam logic [11:0] ADDR_POST_CFG = 12'h00C;
  localparam logic [11:0] ADDR_LO_FREQ  = 12'h010;
  localparam logic [11:0] ADDR_APPLY    = 12'h014;
  localparam logic [11:0] ADDR_POINTERS = 12'h018;

  // ----------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------

  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_slot_cfg;
  logic       hit_post_cfg;
  logic       hit_lo_freq;
  logic       hit_apply;
  logic       hit_pointers;
  logic       hit_coef_lo;
  logic       hit_coef_hi;
  logic       hit_desc_lo;
  logic       hit_desc_hi;
  logic [4:0] coef_index;
  logic       coef_in_range;

  assign coef_index    = reg_addr[6:2];
  assign coef_in_range = (reg_addr[1:0] == 2'b00) && (32'(coef_index) < COEFS);

  assign hit_ctrl     = (reg_addr == ADDR_CTRL);
  assign hit_status   = (reg_addr == ADDR_STATUS);
  assign hit_slot_cfg = (reg_addr == ADDR_SLOT_CFG);
  assign hit_post_cfg = (reg_addr == ADDR_POST_CFG);
  assign hit_lo_freq  = (reg_addr == ADDR_LO_FREQ);
  assign hit_apply    = (reg_addr == ADDR_APPLY);
  assign hit_pointers = (reg_addr == ADDR_POINTERS);
  assign hit_coef_lo  = (reg_addr[11:7] == 5'b00010) && coef_in_range;
  assign hit_coef_hi  = (reg_addr[11:7] == 5'b00011) && coef_in_range;
  assign hit_desc_lo  = (reg_addr[11:9] == 3'b001) && (reg_addr[2:0] == 3'b000);
  assign hit_desc_hi  = (reg_addr[11:9] == 3'b001) && (reg_addr[2:0] == 3'b100);

  // ----------------------------------------------------------
  // Write rules
  // ----------------------------------------------------------

  logic        write;
  logic        apply_request;
  logic        config_open;
  logic [3:0]  new_slot_log2;
  logic [11:0] new_post;
  logic        slot_log2_legal;
  logic        post_legal;
  logic [12:0] pairs_new_slot;
  logic [12:0] pairs_now;
  logic        write_ctrl;
  logic        write_slot_cfg;
  logic        write_post_cfg;
  logic        write_lo_freq;
  logic        write_apply;
  logic        write_coef_lo;
  logic        write_coef_hi;
  logic        write_error;

  assign write         = reg_req && reg_write;
  assign config_open   = !cfg_arm && !capture_busy && (occupied == 7'd0);
  assign new_slot_log2 = reg_wdata[3:0];
  assign new_post      = reg_wdata[11:0];

  // A slot size that would leave the present P above S is refused as well,
  // so that P stays within 1 .. S whichever register is written first.
  assign pairs_new_slot  = 13'd1 << (new_slot_log2 - 4'd1);
  assign pairs_now       = 13'd1 << (cfg_slot_log2 - 4'd1);
  assign slot_log2_legal = (new_slot_log2 >= 4'd4)
                        && (new_slot_log2 <= 4'd12)
                        && ({1'b0, cfg_post} <= pairs_new_slot);
  assign post_legal      = (new_post != 12'd0) && ({1'b0, new_post} <= pairs_now);

  assign write_ctrl     = write && hit_ctrl;
  assign write_slot_cfg = write && hit_slot_cfg && config_open && slot_log2_legal;
  assign write_post_cfg = write && hit_post_cfg && config_open && post_legal;
  assign write_lo_freq  = write && hit_lo_freq && !apply_request;
  assign write_apply    = write && hit_apply;
  assign write_coef_lo  = write && hit_coef_lo && !apply_request;
  assign write_coef_hi  = write && hit_coef_hi && !apply_request;

  always_comb begin
    write_error = 1'b1;
    if (hit_ctrl || hit_apply) begin
      write_error = 1'b0;
    end else if (hit_slot_cfg) begin
      write_error = !(config_open && slot_log2_legal);
    end else if (hit_post_cfg) begin
      write_error = !(config_open && post_legal);
    end else if (hit_lo_freq || hit_coef_lo || hit_coef_hi) begin
      write_error = apply_request;
    end
  end

  // ----------------------------------------------------------
  // Control and segment configuration
  // ----------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_arm       <= 1'b0;
      cfg_slot_log2 <= 4'd4;
      cfg_post      <= 12'd4;
    end else begin
      if (write_ctrl) begin
        cfg_arm <= reg_wdata[0];
      end
      if (write_slot_cfg) begin
        cfg_slot_log2 <= new_slot_log2;
      end
      if (write_post_cfg) begin
        cfg_post <= new_post;
      end
    end
  end

  // ----------------------------------------------------------
  // Apply request
  // ----------------------------------------------------------

  // The copy is taken in a cycle without preparation, or at the HEAD0 beat
  // of the prepared segment. The datapath loads its active set from the
  // pending set on that same edge, so it still gets the set that the
  // prepared segment's seed was computed from.
  logic copy;

  assign copy = apply_request && (!prep_busy || seg_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_request <= 1'b0;
    end else if (write_apply && reg_wdata[0]) begin
      apply_request <= 1'b1;
    end else if (copy) begin
      apply_request <= 1'b0;
    end
  end

  // ----------------------------------------------------------
  // Shadow set
  // ----------------------------------------------------------

  // Each shadow register has its own clock gate, so that it needs no load mux
  logic [31:0]            shadow_freq;
  logic [COEFS-1:0][9:0]  shadow_coef_lo;
  logic [COEFS-1:0][9:0]  shadow_coef_hi;
  logic                   shadow_freq_clk;

  clock_gate u_shadow_freq_gate (
    .clk         (clk),
    .enable      (write_lo_freq),
    .test_enable (scan_en),
    .gclk        (shadow_freq_clk)
  );

  always_ff @(posedge shadow_freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_freq <= 32'd0;
    end else begin
      shadow_freq <= reg_wdata;
    end
  end

  for (genvar i = 0; i < COEFS; i++) begin : g_shadow
    logic enable_lo;
    logic enable_hi;
    logic coef_lo_clk;
    logic coef_hi_clk;

    assign enable_lo = write_coef_lo && (coef_index == 5'(i));
    assign enable_hi = write_coef_hi && (coef_index == 5'(i));

    clock_gate u_lo_gate (
      .clk         (clk),
      .enable      (enable_lo),
      .test_enable (scan_en),
      .gclk        (coef_lo_clk)
    );

    clock_gate u_hi_gate (
      .clk         (clk),
      .enable      (enable_hi),
      .test_enable (scan_en),
      .gclk        (coef_hi_clk)
    );

    logic [9:0] value_lo;
    logic [9:0] value_hi;

    always_ff @(posedge coef_lo_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_lo <= 10'd0;
      end else begin
        value_lo <= reg_wdata[9:0];
      end
    end

    always_ff @(posedge coef_hi_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_hi <= 10'd0;
      end else begin
        value_hi <= reg_wdata[9:0];
      end
    end

    assign shadow_coef_lo[i] = value_lo;
    assign shadow_coef_hi[i] = value_hi;
  end

  // ----------------------------------------------------------
  // Pending set
  // ----------------------------------------------------------

  logic pend_freq_clk;
  logic pend_lo_clk;
  logic pend_hi_clk;

  clock_gate u_pend_freq_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gclk        (pend_freq_clk)
  );

  clock_gate u_pend_lo_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gclk        (pend_lo_clk)
  );

  clock_gate u_pend_hi_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gclk        (pend_hi_clk)
  );

  always_ff @(posedge pend_freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_freq <= 32'd0;
    end else begin
      pend_freq <= shadow_freq;
    end
  end

  always_ff @(posedge pend_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_coef_lo <= '0;
    end else begin
      pend_coef_lo <= shadow_coef_lo;
    end
  end

  always_ff @(posedge pend_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_coef_hi <= '0;
    end else begin
      pend_coef_hi <= shadow_coef_hi;
    end
  end

  // ----------------------------------------------------------
  // Descriptor readback
  // ----------------------------------------------------------

  // A DESC_LO read waits for the segment table. Its low half goes straight
  // to reg_rdata, so only the high half needs a latch for DESC_HI.
  // rb_req is a one-cycle pulse, and rb_index holds until rb_ack.
  logic        desc_start;
  logic        desc_wait;
  logic        desc_done;
  logic        desc_clk;
  logic [31:0] desc_high;

  assign desc_start = reg_req && !reg_write && hit_desc_lo;
  assign desc_done  = desc_wait && rb_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_req    <= 1'b0;
      rb_index  <= 6'd0;
      desc_wait <= 1'b0;
    end else begin
      rb_req <= desc_start;
      if (desc_start) begin
        rb_index  <= reg_addr[8:3];
        desc_wait <= 1'b1;
      end else if (desc_done) begin
        desc_wait <= 1'b0;
      end
    end
  end

  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_done),
    .test_enable (scan_en),
    .gclk        (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_high <= 32'd0;
    end else begin
      desc_high <= rb_data[63:32];
    end
  end

  // ----------------------------------------------------------
  // Lost trigger flag
  // ----------------------------------------------------------

  // Set and clear never meet, since a lost trigger needs CTRL.ARM at 1
  // and the clearing write finds it at 0.
  logic status_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_lost <= 1'b0;
    end else if (write_ctrl && reg_wdata[0] && !cfg_arm) begin
      status_lost <= 1'b0;
    end else if (trigger_lost) begin
      status_lost <= 1'b1;
    end
  end

  // ----------------------------------------------------------
  // Read data
  // ----------------------------------------------------------

  logic [31:0] status;
  logic [31:0] pointers;
  logic [31:0] read_data;
  logic        read_error;

  assign status   = {2'b00, unread, occupied, gap_count, 5'd0, status_lost, capture_busy, cfg_arm};
  assign pointers = {9'd0, tail, 1'b0, read, 1'b0, head};

  always_comb begin
    read_data  = 32'd0;
    read_error = 1'b0;
    if (hit_ctrl) begin
      read_data = {31'd0, cfg_arm};
    end else if (hit_status) begin
      read_data = status;
    end else if (hit_slot_cfg) begin
      read_data = {28'd0, cfg_slot_log2};
    end else if (hit_post_cfg) begin
      read_data = {20'd0, cfg_post};
    end else if (hit_lo_freq) begin
      read_data = shadow_freq;
    end else if (hit_apply) begin
      read_data = {31'd0, apply_request};
    end else if (hit_pointers) begin
      read_data = pointers;
    end else if (hit_coef_lo) begin
      read_data = 32'(signed'(shadow_coef_lo[coef_index]));
    end else if (hit_coef_hi) begin
      read_data = 32'(signed'(shadow_coef_hi[coef_index]));
    end else if (hit_desc_hi) begin
      read_data = desc_high;
    end else begin
      read_error = 1'b1;
    end
  end

  // ----------------------------------------------------------
  // Response
  // ----------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (desc_done) begin
      reg_ack   <= 1'b1;
      reg_err   <= 1'b0;
      reg_rdata <= rb_data[31:0];
    end else if (reg_req && !desc_start) begin
      reg_ack   <= 1'b1;
      reg_err   <= reg_write ? write_error : read_error;
      reg_rdata <= reg_write ? 32'd0 : read_data;
    end else begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

endmodule
