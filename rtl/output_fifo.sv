// ============================================================
// output_fifo.sv    Readout FIFO from clk_smp to clk_rd
// ============================================================

module output_fifo (
  input  logic        test_mode,

  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        out_valid,
  input  logic [31:0] out_word,
  output logic        out_write,
  output logic [4:0]  fifo_space,
  output logic        replay,
  output logic        seg_accepted,

  input  logic        clk_rd,
  input  logic        rst_rd_n,
  output logic [31:0] rd_data,
  output logic        rd_valid,
  input  logic        rd_ready
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ----------------------------------------------------------
  // Write side (clk_smp)
  // ----------------------------------------------------------

  logic        smp_alive;
  logic        rd_alive_seen;
  logic [4:0]  wr_bin;
  logic [4:0]  wr_bin_next;
  logic [4:0]  wr_gray;
  logic [4:0]  rd_gray_seen;
  logic [4:0]  rd_bin_seen;
  logic [4:0]  used;
  logic        full;
  logic        write_enable;
  logic        last_toggle_seen;
  logic        last_toggle_prev;
  logic [31:0] storage [DEPTH];

  logic        smp_alive_seen;
  logic        rd_alive;
  logic [4:0]  rd_bin;
  logic [4:0]  rd_bin_next;
  logic [4:0]  rd_gray;
  logic [4:0]  wr_gray_seen;
  logic        empty;
  logic        load;
  logic        last_accepted;
  logic        last_toggle;
  logic        toggle_reset_n;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_alive <= 1'b0;
    end else begin
      smp_alive <= 1'b1;
    end
  end

  // The read pointer is decoded into a register of its own, because the
  // decode sat at the head of the longest path, into the prefetch
  // buffers. The older pointer can only understate the free space.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      rd_bin_seen <= 5'd0;
    end else begin
      rd_bin_seen <= gray_to_binary(rd_gray_seen);
    end
  end

  // Occupancy
  assign used         = wr_bin - rd_bin_seen;
  assign full         = used[4];
  assign write_enable = out_valid & rd_alive_seen & ~full;
  assign out_write    = write_enable;
  assign fifo_space   = rd_alive_seen ? 5'd16 - used : 5'd0;
  assign replay       = ~rd_alive_seen;

  // Write pointer, held at zero until the read side runs
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      wr_bin  <= 5'd0;
      wr_gray <= 5'd0;
    end else if (!rd_alive_seen) begin
      wr_bin  <= 5'd0;
      wr_gray <= 5'd0;
    end else if (write_enable) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Storage
  always_ff @(posedge clk_smp) begin
    if (write_enable) begin
      storage[wr_bin[3:0]] <= out_word;
    end
  end

  // Segment accepted on the port
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      last_toggle_prev <= 1'b0;
      seg_accepted     <= 1'b0;
    end else begin
      last_toggle_prev <= last_toggle_seen;
      seg_accepted     <= last_toggle_seen ^ last_toggle_prev;
    end
  end

  // Crossings into clk_smp
  sync_2ff u_sync_rd_alive (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (rd_alive),
    .q     (rd_alive_seen)
  );

  sync_2ff #(
    .STAGES (3)
  ) u_sync_last_toggle (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (last_toggle),
    .q     (last_toggle_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : g_sync_rd_gray
    sync_2ff #(
      .STAGES (3)
    ) u_sync (
      .clk   (clk_smp),
      .rst_n (rst_smp_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );
  end

  // ----------------------------------------------------------
  // Read side (clk_rd)
  // ----------------------------------------------------------

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_alive <= 1'b0;
    end else begin
      rd_alive <= smp_alive_seen;
    end
  end

  // Output stage. rd_ready is used unregistered on purpose, because a
  // registered ready would halve the readout rate.
  assign empty       = rd_gray == wr_gray_seen;
  assign load        = ~empty & (rd_ready | ~rd_valid);
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (!smp_alive_seen) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (load) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_valid <= 1'b0;
    end else if (!smp_alive_seen) begin
      rd_valid <= 1'b0;
    end else if (load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_data <= 32'd0;
    end else if (load) begin
      rd_data <= storage[rd_bin[3:0]];
    end
  end

  // LAST word accepted
  assign last_accepted = rd_valid & rd_ready & (rd_data[31:30] == 2'b11);

  // The acceptance toggle is cleared by the clk_smp reset, released in
  // clk_rd, and never by rst_rd_n. A read-side reset that cleared it would
  // toggle it and free a segment that the host never accepted, or lose an
  // acceptance that came just before the reset.
  reset_sync u_toggle_reset (
    .clk       (clk_rd),
    .rst_n_in  (rst_smp_n),
    .test_mode (test_mode),
    .rst_n_out (toggle_reset_n)
  );

  always_ff @(posedge clk_rd or negedge toggle_reset_n) begin
    if (!toggle_reset_n) begin
      last_toggle <= 1'b0;
    end else if (last_accepted) begin
      last_toggle <= ~last_toggle;
    end
  end

  // Crossings into clk_rd
  sync_2ff u_sync_smp_alive (
    .clk   (clk_rd),
    .rst_n (rst_rd_n),
    .d     (smp_alive),
    .q     (smp_alive_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : g_sync_wr_gray
    sync_2ff #(
      .STAGES (3)
    ) u_sync (
      .clk   (clk_rd),
      .rst_n (rst_rd_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

endmodule
