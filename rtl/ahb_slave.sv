// ============================================================
// ahb_slave.sv    AHB-Lite slave and bridge into clk_smp
// ============================================================

module ahb_slave (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        hreset_pin_n,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // htrans[0] only tells SEQ from NONSEQ, which this slave serves alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        clk_smp,
  input  logic        rst_smp_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  // ----------------------------------------------------------
  // Address phase capture (hclk, pin reset)
  // ----------------------------------------------------------

  logic        capture_reset_n;
  logic        address_phase;
  logic        captured;
  logic [11:0] captured_addr;
  logic        captured_write;
  logic [2:0]  captured_size;
  logic        take;

  // Cleared by the hresetn pin itself rather than by the reset synchroniser,
  // so that an address phase in the first cycle after release is held until
  // the slave leaves reset. AHB releases HRESETn on an HCLK edge.
  assign capture_reset_n = hreset_pin_n | test_mode;
  assign address_phase   = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge hclk or negedge capture_reset_n) begin
    if (!capture_reset_n) begin
      captured       <= 1'b0;
      captured_addr  <= 12'd0;
      captured_write <= 1'b0;
      captured_size  <= 3'd0;
    end else if (address_phase) begin
      captured       <= 1'b1;
      captured_addr  <= ahb_haddr;
      captured_write <= ahb_hwrite;
      captured_size  <= ahb_hsize;
    end else if (take) begin
      captured       <= 1'b0;
    end
  end

  // ----------------------------------------------------------
  // Transfer control (hclk)
  // ----------------------------------------------------------

  typedef enum logic [1:0] {
    H_IDLE,
    H_WAIT_ACK,
    H_ERROR
  } host_state_t;

  typedef enum logic [1:0] {
    S_IDLE,
    S_BUSY,
    S_DRAIN,
    S_DONE
  } target_state_t;

  host_state_t   host_state;
  target_state_t target_state;
  logic [1:0]    settle;
  logic          settled;
  logic          ack_seen;
  logic          smp_up_seen;
  logic          access_bad;
  logic          req;
  logic          bridge_write;
  logic [11:0]   bridge_addr;
  logic [31:0]   bridge_wdata;
  logic          hreadyout_reg;
  logic          response_err;
  logic [31:0]   response_rdata;
  logic          smp_up;
  logic          req_seen;
  logic          ack;

  // The synchronisers restart with the slave, so their outputs are trusted
  // only two cycles after release
  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled    = settle[1];
  assign access_bad = (captured_size != 3'b010) | (captured_addr[1:0] != 2'b00) | ~smp_up_seen;
  assign take       = (host_state == H_IDLE) & captured & settled & (access_bad | ~ack_seen);

  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      host_state    <= H_IDLE;
      req           <= 1'b0;
      hreadyout_reg <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
    end else begin
      case (host_state)
        H_IDLE: begin
          hreadyout_reg <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (take) begin
            hreadyout_reg <= 1'b0;
            if (access_bad) begin
              ahb_hresp  <= 1'b1;
              host_state <= H_ERROR;
            end else begin
              req        <= 1'b1;
              host_state <= H_WAIT_ACK;
            end
          end
        end

        H_WAIT_ACK: begin
          if (!smp_up_seen) begin
            req        <= 1'b0;
            ahb_hresp  <= 1'b1;
            host_state <= H_ERROR;
          end else if (ack_seen) begin
            req        <= 1'b0;
            ahb_hrdata <= response_rdata;
            if (response_err) begin
              ahb_hresp  <= 1'b1;
              host_state <= H_ERROR;
            end else begin
              hreadyout_reg <= 1'b1;
              host_state    <= H_IDLE;
            end
          end
        end

        H_ERROR: begin
          hreadyout_reg <= 1'b1;
          host_state    <= H_IDLE;
        end

        default: begin
          host_state <= H_IDLE;
        end
      endcase
    end
  end

  // Wait states while an address phase is captured but not yet taken
  assign ahb_hreadyout = hreadyout_reg & ~captured;

  // Request fields, held while req is high. They have no reset, because
  // clk_smp may be loading them when hresetn asserts.
  always_ff @(posedge hclk) begin
    if (take) begin
      bridge_write <= captured_write;
      bridge_addr  <= captured_addr;
      bridge_wdata <= ahb_hwdata;
    end
  end

  sync_2ff u_sync_ack (
    .clk   (hclk),
    .rst_n (hreset_n),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_2ff u_sync_smp_up (
    .clk   (hclk),
    .rst_n (hreset_n),
    .d     (smp_up),
    .q     (smp_up_seen)
  );

  // ----------------------------------------------------------
  // Register access (clk_smp)
  // ----------------------------------------------------------

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_up <= 1'b0;
    end else begin
      smp_up <= 1'b1;
    end
  end

  // A request that falls before its acknowledge was withdrawn by an hclk
  // reset. It still completes here, but without an acknowledge, and a new
  // request waits until it has.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      target_state   <= S_IDLE;
      ack            <= 1'b0;
      reg_req        <= 1'b0;
      reg_write      <= 1'b0;
      reg_addr       <= 12'd0;
      reg_wdata      <= 32'd0;
    end else begin
      reg_req <= 1'b0;
      case (target_state)
        S_IDLE: begin
          if (req_seen) begin
            reg_req      <= 1'b1;
            reg_write    <= bridge_write;
            reg_addr     <= bridge_addr;
            reg_wdata    <= bridge_wdata;
            target_state <= S_BUSY;
          end
        end

        S_BUSY: begin
          if (reg_ack) begin
            if (req_seen) begin
              ack          <= 1'b1;
              target_state <= S_DONE;
            end else begin
              target_state <= S_IDLE;
            end
          end else if (!req_seen) begin
            target_state <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (reg_ack) begin
            target_state <= S_IDLE;
          end
        end

        S_DONE: begin
          if (!req_seen) begin
            ack          <= 1'b0;
            target_state <= S_IDLE;
          end
        end

        default: begin
          target_state <= S_IDLE;
        end
      endcase
    end
  end

  // Response fields, held while ack is high. They have no reset, because
  // hclk may be loading them when rst_smp_n asserts.
  always_ff @(posedge clk_smp) begin
    if (target_state == S_BUSY && reg_ack) begin
      response_rdata <= reg_rdata;
      response_err   <= reg_err;
    end
  end

  sync_2ff u_sync_req (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (req),
    .q     (req_seen)
  );

endmodule
