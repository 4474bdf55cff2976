// ============================================================
// read_sequencer.sv    Segment readout into the recombiner
// ============================================================

module read_sequencer #(
  parameter int TAPS             = 8,
  parameter int DATAPATH_LATENCY = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cfg_slot_log2,
  input  logic [11:0] cfg_post,
  input  logic [31:0] pend_freq,

  input  logic        seg_ready,
  output logic        desc_req,
  input  logic        desc_ack,
  // The length field repeats SLOT_CFG, which the sequencer reads directly
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  desc_index,

  output logic        rd_req,
  output logic [11:0] rd_addr,
  input  logic        rd_grant,
  input  logic        rd_data_valid,
  input  logic [63:0] rd_data,

  output logic        beat_valid,
  output logic [1:0]  beat_kind,
  output logic [5:0]  beat_index,
  output logic [23:0] beat_header,
  output logic [7:0]  beat_lo,
  output logic [7:0]  beat_hi,
  output logic [31:0] beat_seed,
  output logic        warm_load,
  output logic [63:0] warm_lo,
  output logic [63:0] warm_hi,
  output logic        prep_busy,

  input  logic [4:0]  fifo_space,
  input  logic        out_write,
  input  logic        replay
);

  localparam int WARM   = (TAPS > 9) ? 2 : 1;
  localparam int DEPTH  = (TAPS > 9) ? 4 : 3;
  localparam int CBITS  = 3;
  localparam int FBITS  = (DATAPATH_LATENCY < 31) ? 5 : 7;

  localparam logic [1:0] HEAD0 = 2'd0;
  localparam logic [1:0] HEAD1 = 2'd1;
  localparam logic [1:0] DATA  = 2'd2;
  localparam logic [1:0] LAST  = 2'd3;

  // ----------------------------------------------------------
  // Slot geometry
  // ----------------------------------------------------------

  // Slot size and post-trigger count never change while a segment is
  // stored, so these are plain pipeline registers. The slot mask keeps
  // bits 11..1 only, because the pointers count pairs.
  logic [11:0] slot_mask_next;
  logic [11:1] slot_mask;
  logic [11:0] slot_pairs;
  logic [11:0] body_words;

  // The stamp correction 2 * WARM - 2 * (S - P) is even and lies within
  // -8190 .. 2 * WARM, so only bits 13..1 are stored: bit 0 is always 0
  // and bits 28..14 repeat bit 13.
  logic [28:0] stamp_delta_next;
  logic [13:1] stamp_delta_q;
  logic [28:0] stamp_delta;

  assign slot_mask_next   = (12'd1 << cfg_slot_log2) - 12'd1;
  assign stamp_delta_next = 29'(2 * WARM) - {16'd0, slot_pairs - cfg_post, 1'b0};
  assign stamp_delta      = {{15{stamp_delta_q[13]}}, stamp_delta_q, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_mask     <= '0;
      slot_pairs    <= '0;
      body_words    <= '0;
      stamp_delta_q <= '0;
    end else begin
      slot_mask     <= slot_mask_next[11:1];
      slot_pairs    <= 12'd1 << (cfg_slot_log2 - 4'd1);
      body_words    <= slot_pairs - 12'(WARM);
      stamp_delta_q <= stamp_delta_next[13:1];
    end
  end

  // ----------------------------------------------------------
  // Descriptor fetch
  // ----------------------------------------------------------

  logic        next_valid;
  logic [5:0]  next_index;
  logic [39:0] next_stamp;
  logic [11:1] next_start;
  logic        head0_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_req   <= 1'b0;
      prep_busy  <= 1'b0;
      next_valid <= 1'b0;
    end else if (replay) begin
      desc_req   <= 1'b0;
      prep_busy  <= 1'b0;
      next_valid <= 1'b0;
    end else if (desc_ack) begin
      desc_req   <= 1'b0;
      next_valid <= 1'b1;
    end else if (head0_issue) begin
      prep_busy  <= 1'b0;
      next_valid <= 1'b0;
    end else if (seg_ready & ~desc_req & ~prep_busy) begin
      desc_req   <= 1'b1;
      prep_busy  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_ack) begin
      next_index <= desc_index;
      next_stamp <= desc_data[63:24];
      next_start <= desc_data[11:1];
    end
  end

  // ----------------------------------------------------------
  // NCO seed
  // ----------------------------------------------------------

  // seed = 8 F t1, one bit of t1 per cycle. F is sampled at least three
  // cycles after prep_busy rises, so the pending set is settled by then.
  logic        seed_start;
  logic        seed_busy;
  logic        seed_done;
  logic [4:0]  seed_step;
  logic [28:0] seed_multiplier;
  logic [31:0] seed_addend;
  logic [31:0] seed_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_start <= 1'b0;
      seed_busy  <= 1'b0;
      seed_done  <= 1'b0;
      seed_step  <= '0;
    end else if (replay | head0_issue) begin
      seed_start <= 1'b0;
      seed_busy  <= 1'b0;
      seed_done  <= 1'b0;
    end else begin
      seed_start <= desc_ack;
      if (seed_start) begin
        seed_busy <= 1'b1;
        seed_step <= '0;
      end else if (seed_busy) begin
        seed_step <= seed_step + 5'd1;
        if (seed_step == 5'd28) begin
          seed_busy <= 1'b0;
          seed_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seed_start) begin
      seed_multiplier <= {next_stamp[28:1], 1'b0} + stamp_delta;
      seed_addend     <= pend_freq << 3;
      seed_sum        <= '0;
    end else if (seed_busy) begin
      seed_multiplier <= seed_multiplier >> 1;
      seed_addend     <= seed_addend << 1;
      if (seed_multiplier[0]) begin
        seed_sum <= seed_sum + seed_addend;
      end
    end
  end

  // ----------------------------------------------------------
  // Beat engine
  // ----------------------------------------------------------

  logic             phase_header;
  logic             phase_data;
  logic [15:0]      cur_stamp;
  logic [11:0]      words_left;
  logic [2:0]       sample;
  logic [FBITS-1:0] in_flight;
  logic             fifo_room;
  logic             data_ready;
  logic             data_issue;
  logic             head1_issue;
  logic             word_pop;
  logic             beat_issue;
  logic [1:0]       warm_count;
  logic [CBITS-1:0] buffer_count [2];
  logic [63:0]      buffer [2][DEPTH];

  assign fifo_room   = ~replay & (FBITS'(fifo_space) > in_flight);
  assign data_ready  = (buffer_count[0] != '0) & (buffer_count[1] != '0);
  assign head0_issue = fifo_room & ~phase_header & ~phase_data & next_valid & seed_done
                     & (warm_count == 2'(WARM)) & data_ready;
  assign head1_issue = fifo_room & phase_header;
  assign data_issue  = fifo_room & phase_data & data_ready;
  assign word_pop    = data_issue & (sample == 3'd7);
  assign beat_issue  = head0_issue | head1_issue | data_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_header <= 1'b0;
      phase_data   <= 1'b0;
      words_left   <= '0;
      sample       <= '0;
    end else if (replay) begin
      phase_header <= 1'b0;
      phase_data   <= 1'b0;
    end else if (head0_issue) begin
      phase_header <= 1'b1;
      words_left   <= body_words;
      sample       <= '0;
    end else if (head1_issue) begin
      phase_header <= 1'b0;
      phase_data   <= 1'b1;
    end else if (data_issue) begin
      sample <= sample + 3'd1;
      if (word_pop) begin
        words_left <= words_left - 12'd1;
        if (words_left == 12'd1) begin
          phase_data <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head0_issue) begin
      cur_stamp <= next_stamp[39:24];
    end
  end

  // Every beat becomes one FIFO word, so beats are issued only while the
  // FIFO has room for all words still in the datapath.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (replay) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + FBITS'(beat_issue) - FBITS'(out_write);

      // A beat's word reaches the FIFO exactly DATAPATH_LATENCY cycles after it
      in_flight_bound: assert (in_flight <= FBITS'(DATAPATH_LATENCY + 1));
    end
  end

  // Beat registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_kind  <= HEAD0;
      beat_index <= '0;
    end else begin
      beat_valid <= beat_issue;
      if (head0_issue) begin
        beat_kind  <= HEAD0;
        beat_index <= next_index;
      end else if (head1_issue) begin
        beat_kind <= HEAD1;
      end else if (data_issue) begin
        beat_kind <= (word_pop & (words_left == 12'd1)) ? LAST : DATA;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head0_issue) begin
      beat_header <= next_stamp[23:0];
      beat_seed   <= seed_sum;
    end else if (head1_issue) begin
      beat_header <= {4'd0, cfg_slot_log2, cur_stamp};
    end
    if (data_issue) begin
      beat_lo <= buffer[0][0][8*sample +: 8];
      beat_hi <= buffer[1][0][8*sample +: 8];
    end
  end

  // ----------------------------------------------------------
  // Fetch pointers
  // ----------------------------------------------------------

  logic [1:0]       fetch_busy;
  logic [1:0]       fetch_taken;
  logic [1:0]       fetch_eligible;
  logic [1:0]       fetch_warm;
  logic [1:0]       fetch_last;
  // Segment starts are pair addresses (bit 0 clear, as capture writes
  // them), and the band supplies bit 0 of a read address, so the
  // pointers hold bits 11..1 only.
  logic [11:1]      fetch_base   [2];
  logic [11:1]      fetch_offset [2];
  logic [11:0]      fetch_word   [2];
  logic [CBITS-1:0] occupancy    [2];
  logic [1:0]       warm_full;
  logic             request_denied;
  logic             request_issue;
  logic             request_band;
  logic             last_band;

  for (genvar b = 0; b < 2; b++) begin : g_fetch
    assign fetch_warm[b]     = fetch_word[b] < 12'(WARM);
    assign fetch_last[b]     = fetch_word[b] == slot_pairs - 12'd1;
    assign fetch_eligible[b] = fetch_busy[b]
                             & (fetch_warm[b] ? (fetch_word[b] == 12'(warm_count)) & ~warm_full[b]
                                              : occupancy[b] != CBITS'(DEPTH));
  end

  assign request_denied = rd_req & ~rd_grant;
  assign request_issue  = ~replay & ~request_denied & (|fetch_eligible);
  assign request_band   = (&fetch_eligible) ? ~last_band : fetch_eligible[1];

  for (genvar b = 0; b < 2; b++) begin : g_pointer
    logic issue_here;
    logic body_issue;
    assign issue_here = request_issue & (request_band == b[0]);
    assign body_issue = issue_here & ~fetch_warm[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_busy[b]   <= 1'b0;
        fetch_taken[b]  <= 1'b0;
        fetch_word[b]   <= '0;
        fetch_base[b]   <= '0;
        fetch_offset[b] <= '0;
      end else if (replay) begin
        fetch_busy[b]  <= 1'b0;
        fetch_taken[b] <= 1'b0;
      end else if (~fetch_busy[b] & next_valid & ~fetch_taken[b]) begin
        fetch_busy[b]   <= 1'b1;
        fetch_taken[b]  <= 1'b1;
        fetch_word[b]   <= '0;
        fetch_base[b]   <= next_start & ~slot_mask;
        fetch_offset[b] <= next_start & slot_mask;
      end else begin
        if (head0_issue) begin
          fetch_taken[b] <= 1'b0;
        end
        if (issue_here) begin
          fetch_word[b]   <= fetch_word[b] + 12'd1;
          fetch_offset[b] <= (fetch_offset[b] + 11'd1) & slot_mask;
          if (fetch_last[b]) begin
            fetch_busy[b] <= 1'b0;
          end
        end
      end
    end

    // Buffered words plus reads in flight
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupancy[b] <= '0;
      end else if (replay) begin
        occupancy[b] <= '0;
      end else begin
        occupancy[b] <= occupancy[b] + CBITS'(body_issue) - CBITS'(word_pop);
      end
    end
  end

  // ----------------------------------------------------------
  // Read request
  // ----------------------------------------------------------

  // A denied request is held and retried in the next cycle.
  logic request_warm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req       <= 1'b0;
      rd_addr      <= '0;
      request_warm <= 1'b0;
      last_band    <= 1'b0;
    end else if (replay) begin
      rd_req <= 1'b0;
    end else if (~request_denied) begin
      rd_req <= request_issue;
      if (request_issue) begin
        rd_addr      <= {fetch_base[request_band] | fetch_offset[request_band], request_band};
        request_warm <= fetch_warm[request_band];
        last_band    <= request_band;
      end
    end
  end

  // ----------------------------------------------------------
  // Read returns
  // ----------------------------------------------------------

  // Tags follow the bank array's fixed latency. Replay clears them, so a
  // word that returns after the restart is dropped.
  logic [2:0] tag_valid;
  logic [2:0] tag_band;
  logic [2:0] tag_warm;
  logic       return_valid;
  logic       return_band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_band  <= '0;
      tag_warm  <= '0;
    end else begin
      tag_valid <= replay ? 3'b000 : {tag_valid[1:0], rd_req & rd_grant};
      tag_band  <= {tag_band[1:0], rd_addr[0]};
      tag_warm  <= {tag_warm[1:0], request_warm};
    end
  end

  assign return_valid = tag_valid[2] & rd_data_valid;
  assign return_band  = tag_band[2];

  // Prefetch buffers, entry 0 being the word in use
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic push;
    assign push = return_valid & ~tag_warm[2] & (return_band == b[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_count[b] <= '0;
      end else if (replay) begin
        buffer_count[b] <= '0;
      end else begin
        buffer_count[b] <= buffer_count[b] + CBITS'(push) - CBITS'(word_pop);
        buffer_bound: assert (!push | word_pop | (buffer_count[b] != CBITS'(DEPTH)));
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (word_pop) begin
          if (push & (CBITS'(i + 1) == buffer_count[b])) begin
            buffer[b][i] <= rd_data;
          end else if (i < DEPTH - 1) begin
            buffer[b][i] <= buffer[b][i + 1];
          end
        end else if (push & (CBITS'(i) == buffer_count[b])) begin
          buffer[b][i] <= rd_data;
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Warm-up loads
  // ----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (return_valid & tag_warm[2] & ~return_band) begin
      warm_lo <= rd_data;
    end
    if (return_valid & tag_warm[2] & return_band) begin
      warm_hi <= rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_full  <= '0;
      warm_load  <= 1'b0;
      warm_count <= '0;
    end else if (replay) begin
      warm_full  <= '0;
      warm_load  <= 1'b0;
      warm_count <= '0;
    end else begin
      warm_load <= &warm_full;
      if (&warm_full) begin
        warm_full  <= '0;
        warm_count <= warm_count + 2'd1;
      end else begin
        if (return_valid & tag_warm[2] & ~return_band) begin
          warm_full[0] <= 1'b1;
        end
        if (return_valid & tag_warm[2] & return_band) begin
          warm_full[1] <= 1'b1;
        end
      end
      if (head0_issue) begin
        warm_count <= '0;
      end
    end
  end

  // ----------------------------------------------------------
  // Protocol checks
  // ----------------------------------------------------------

  // Capture writes banks of alternating parity, so a denied read is
  // granted in the next cycle, and a segment never waits for data.
  logic        denied_before;
  logic [11:0] denied_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denied_before <= 1'b0;
      denied_addr   <= '0;
    end else begin
      denied_before <= request_denied & ~replay;
      denied_addr   <= rd_addr;
      retry_granted: assert (!denied_before | replay | (rd_req & rd_grant & (rd_addr == denied_addr)));
      no_starving: assert (!(phase_data & fifo_room) | data_ready);
    end
  end

endmodule
