// ============================================================
// capture.sv    ADC port registers, packers and segment control
// ============================================================

module capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] adc_lo_data,
  input  logic        adc_lo_valid,
  input  logic [31:0] adc_hi_data,
  input  logic        adc_hi_valid,
  input  logic        adc_trigger,
  input  logic        adc_sync,

  input  logic        cfg_arm,
  input  logic [3:0]  cfg_slot_log2,
  input  logic [11:0] cfg_post,

  input  logic        slot_avail,
  input  logic [5:0]  slot_index,
  output logic        slot_take,
  output logic        slot_drop,
  output logic        seg_close,
  output logic [63:0] seg_desc,

  output logic        wr_valid,
  output logic [11:0] wr_addr,
  output logic [63:0] wr_data,

  output logic        capture_busy,
  output logic        trigger_lost,
  output logic [7:0]  gap_count
);

  // ----------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------

  logic [31:0] lo_data;
  logic [31:0] hi_data;
  logic        lo_valid;
  logic        hi_valid;
  logic        trigger;
  logic        sync;

  always_ff @(posedge clk) begin
    lo_data <= adc_lo_data;
    hi_data <= adc_hi_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lo_valid <= 1'b0;
      hi_valid <= 1'b0;
      trigger  <= 1'b0;
      sync     <= 1'b0;
    end else begin
      lo_valid <= adc_lo_valid;
      hi_valid <= adc_hi_valid;
      trigger  <= adc_trigger;
      sync     <= adc_sync;
    end
  end

  // ----------------------------------------------------------
  // Timestamp
  // ----------------------------------------------------------

  // The counter resets to all ones so that the first beat taken after
  // reset has timestamp 0, as does the beat taken with adc_sync. The upper
  // 32 bits step from a precomputed increment, which is always settled
  // because they change at most once in 256 cycles.
  logic [7:0]  stamp_low;
  logic [31:0] stamp_high;
  logic [31:0] stamp_high_next;
  logic [39:0] beat_stamp;
  logic        odd_beat;

  assign beat_stamp = sync ? 40'd0 : {stamp_high, stamp_low};
  assign odd_beat   = beat_stamp[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_low       <= '1;
      stamp_high      <= '1;
      stamp_high_next <= '0;
    end else begin
      stamp_low       <= beat_stamp[7:0] + 8'd1;
      stamp_high_next <= stamp_high + 32'd1;
      if (sync) begin
        stamp_high <= '0;
      end else if (stamp_low == 8'hFF) begin
        stamp_high <= stamp_high_next;
      end
    end
  end

  // ----------------------------------------------------------
  // Packers
  // ----------------------------------------------------------

  logic [31:0] lo_even;
  logic [31:0] hi_even;
  logic        even_complete;
  logic        even_trigger;
  logic        pair_complete;
  logic        pair_trigger;
  logic [39:0] trigger_stamp;

  always_ff @(posedge clk) begin
    if (!odd_beat) begin
      lo_even <= lo_data;
      hi_even <= hi_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_complete <= 1'b0;
      even_trigger  <= 1'b0;
    end else if (!odd_beat) begin
      even_complete <= lo_valid & hi_valid;
      even_trigger  <= trigger;
    end
  end

  assign pair_complete = odd_beat & even_complete & lo_valid & hi_valid;
  assign pair_trigger  = even_trigger | trigger;
  assign trigger_stamp = {beat_stamp[39:1], ~even_trigger};

  // ----------------------------------------------------------
  // Slot control
  // ----------------------------------------------------------

  logic        slot_open;
  logic [11:0] slot_base;
  logic [11:0] slot_mask;
  logic [11:0] pre_pairs;
  logic [11:0] offset;
  logic [11:0] offset_next;
  logic [11:0] pre_left;
  logic [11:0] post_left;
  logic        triggered;
  logic [39:0] held_stamp;
  logic        writing;
  logic        gap;
  logic        restart;
  logic        accept;
  logic        closing;
  logic [11:0] slot_pairs;

  assign slot_pairs  = 12'd1 << (cfg_slot_log2 - 4'd1);
  assign slot_take   = cfg_arm & ~slot_open & slot_avail;
  assign slot_drop   = slot_open & ~cfg_arm;

  // A trigger while armed finds no open slot and none free
  assign trigger_lost = trigger & cfg_arm & ~slot_open & ~slot_avail;

  assign writing     = slot_open & cfg_arm & pair_complete;
  // An adc_sync on the beat that takes a slot falls inside it, since that
  // beat starts the slot's first pair, and counts as a gap too.
  assign gap         = cfg_arm & ((slot_open & odd_beat & ~pair_complete) | ((slot_open | slot_take) & sync));
  assign accept      = writing & ~triggered & (pre_left == 12'd0) & pair_trigger;
  assign closing     = (accept & (cfg_post == 12'd1)) | (writing & triggered & (post_left == 12'd1));
  assign offset_next = (offset + 12'd2) & slot_mask;
  assign restart     = slot_take | gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
      slot_base <= '0;
      slot_mask <= '0;
      pre_pairs <= '0;
    end else if (slot_take) begin
      slot_open <= 1'b1;
      slot_base <= {6'd0, slot_index} << cfg_slot_log2;
      slot_mask <= (12'd1 << cfg_slot_log2) - 12'd1;
      pre_pairs <= slot_pairs - cfg_post;
    end else if (slot_drop | closing) begin
      slot_open <= 1'b0;
    end
  end

  // Pair position and trigger window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset    <= '0;
      pre_left  <= '0;
      post_left <= '0;
      triggered <= 1'b0;
    end else if (restart) begin
      offset    <= '0;
      pre_left  <= slot_take ? slot_pairs - cfg_post : pre_pairs;
      triggered <= 1'b0;
    end else if (writing) begin
      offset <= offset_next;
      if (accept) begin
        triggered <= 1'b1;
        post_left <= cfg_post - 12'd1;
      end else if (triggered) begin
        post_left <= post_left - 12'd1;
      end else if (pre_left != 12'd0) begin
        pre_left <= pre_left - 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_stamp <= trigger_stamp;
    end
  end

  // ----------------------------------------------------------
  // Gap count
  // ----------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (gap & (gap_count != 8'hFF)) begin
      gap_count <= gap_count + 8'd1;
    end
  end

  // ----------------------------------------------------------
  // Segment close
  // ----------------------------------------------------------

  // The close is issued with the high-band word of the last pair, one
  // cycle after the decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_close <= 1'b0;
    end else begin
      seg_close <= closing;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      seg_desc[11:0]  <= slot_base | offset_next;
      seg_desc[23:12] <= slot_mask;
      seg_desc[63:24] <= accept ? trigger_stamp : held_stamp;
    end
  end

  // ----------------------------------------------------------
  // Write scheduling
  // ----------------------------------------------------------

  // The low-band word goes out in the cycle that completes the pair and
  // the high-band word in the next one, which is always an even beat.
  logic        hi_pending;
  logic [63:0] hi_word;
  // The high-band word always goes to the odd address of its pair, so
  // bit 0 of its address is a constant and not stored.
  logic [11:1] hi_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hi_pending <= 1'b0;
    end else begin
      hi_pending <= writing;
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      hi_word <= {hi_data, hi_even};
      hi_addr <= slot_base[11:1] | offset[11:1];
    end
  end

  assign wr_valid = writing | hi_pending;
  assign wr_addr  = hi_pending ? {hi_addr, 1'b1} : slot_base | offset;
  assign wr_data  = hi_pending ? hi_word : {lo_data, lo_even};

  assign capture_busy = slot_open;

endmodule
