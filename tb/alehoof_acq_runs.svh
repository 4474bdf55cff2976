// ============================================================
// alehoof_acq_runs.svh    Runs of the top-level testbench
// ============================================================

  // ----------------------------------------------------------
  // Shared steps
  // ----------------------------------------------------------

  task automatic wait_head0();
    real seen;
    seen = last_head0_time;
    while (last_head0_time == seen)
      @(posedge rd_clock);
  endtask

  task automatic stall_at(input int ordinal, input int position, input int limit_cycles);
    int waited;
    stall_seg   = ordinal;
    stall_pos   = position;
    stall_armed = 1;
    waited      = 0;
    while (!ready_stall) begin
      @(posedge rd_clock);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("readout never reached word %0d of segment %0d", position, ordinal));
        stall_armed = 0;
        return;
      end
    end
  endtask

  // A short coefficient set for runs that restart often.
  task automatic load_light_settings();
    write_ok(ADDR_COEF_LO + 12'(4 * random_range(0, 2 * taps - 1)), 32'(random_range(-300, 300)));
    write_ok(ADDR_COEF_LO, 32'(random_range(-300, 300)));
    write_ok(ADDR_COEF_HI + 12'(4 * random_range(0, 2 * taps - 1)), 32'(random_range(-300, 300)));
    write_ok(ADDR_COEF_HI + 12'(4), 32'(random_range(-300, 300)));
    write_ok(ADDR_LO_FREQ, random_word());
    write_ok(ADDR_APPLY, 32'd1);
    wait_apply_done();
    gen_floor = gens.size() - 1;
  endtask

  // Pulses hresetn with a transfer already on the bus when it is released,
  // so the slave sees an address phase in its first cycle.
  task automatic pulse_hresetn_first(input real length_ns, input ahb_req_t req);
    int        id;
    bit        err;
    bit        lost;
    bit [31:0] data;
    assert_resets(0, 1, 0);
    #(length_ns);
    ahb_early = 1;
    id = ahb_post(req);
    hclk_wait(2);
    #(real'(random_range(2, 8)));
    release_resets(0, 1, 0);
    ahb_wait(id, err, lost, data);
    if (lost)
      fail("first transfer after hresetn was lost");
  endtask

  // Accesses from the release of rst_smp_n on. Each answers ERROR while the
  // slave still sees clk_smp in reset, or OKAY with the reset value, and no
  // ERROR follows an OKAY.
  task automatic accesses_after_smp_release();
    bit [31:0] data;
    bit        err;
    bit        seen_okay;
    seen_okay = 0;
    for (int i = 0; i < 12; i++) begin
      reg_read(ADDR_POST_CFG, RESP_ANY, data, err);
      if (err && seen_okay)
        fail("ERROR response after an OKAY once rst_smp_n was released");
      if (!err && data != 32'd4)
        fail($sformatf("POST_CFG reads 0x%08h after rst_smp_n, 4 expected", data));
      seen_okay |= !err;
    end
    if (!seen_okay)
      fail("no OKAY response within 12 accesses after rst_smp_n was released");
  endtask

  task automatic smp_reset_cycle(input real length_ns);
    pulse_resets(1, 0, 0, length_ns);
    accesses_after_smp_release();
    restart_smp();
  endtask

  // ----------------------------------------------------------
  // Output rate
  // ----------------------------------------------------------

  // Port latency: clk_rd edges from the first clk_rd edge after a word's
  // FIFO write to its transfer. Because clk_rd is the faster clock, at most
  // one clk_smp edge falls between two clk_rd edges, and only the true
  // latency places every prompt word on a clk_smp edge of its own.
  function automatic int port_latency();
    int found;
    int count;
    found = -1;
    count = 0;
    for (int k = 0; k < LATENCY_LIMIT; k++)
      if (latency_fit[k]) begin
        count++;
        if (found < 0)
          found = k;
      end
    if (count != 1 || latency_words < 500) begin
      fail($sformatf("no single port latency fits the %0d prompt words (fitting mask 0x%04h), rate not measured",
                     latency_words, latency_fit));
      return -1;
    end
    note($sformatf("port latency %0d clk_rd edges, fitted to %0d words", found, latency_words));
    return found;
  endfunction

  // clk_smp edge, counted from the start, of the FIFO write of a word
  // transferred at port edge rd_edge
  function automatic longint made_at(longint rd_edge, int latency);
    return smp_before_rd[rd_edge - longint'(latency)];
  endfunction

  // Lowest over consecutive segments of a tag: samples per clk_smp cycle
  // from the cycle after the previous LAST word was made to the cycle in
  // which the segment's own LAST word was made.
  function automatic real busy_rate(int tag, int latency, output longint worst_cycles);
    real    lowest;
    real    rate;
    longint cycles;
    lowest       = 1.0e9;
    worst_cycles = 0;
    for (int i = 1; i < timings.size(); i++)
      if (timings[i].tag == tag && timings[i - 1].tag == tag
          && timings[i].ordinal == timings[i - 1].ordinal + 1) begin
        if (!timings[i].prompt || !timings[i - 1].prompt)
          fail($sformatf("segment %0d left the FIFO late, its rate is not exact", timings[i].ordinal));
        cycles = made_at(timings[i].last_edge, latency) - made_at(timings[i - 1].last_edge, latency);
        rate   = real'(timings[i].samples) / real'(cycles);
        if (rate < lowest) begin
          lowest       = rate;
          worst_cycles = cycles;
        end
      end
    return lowest;
  endfunction

  // Lowest over the segments of a tag after the first skip: samples per
  // clk_smp cycle from the cycle in which the first DATA word was made to
  // the cycle in which the LAST word was made, both included.
  function automatic real idle_rate(int tag, int skip, int latency, output longint worst_cycles);
    real    lowest;
    real    rate;
    longint cycles;
    int     seen;
    lowest       = 1.0e9;
    worst_cycles = 0;
    seen         = 0;
    for (int i = 0; i < timings.size(); i++)
      if (timings[i].tag == tag) begin
        seen++;
        if (seen > skip) begin
          if (!timings[i].prompt)
            fail($sformatf("segment %0d left the FIFO late, its rate is not exact", timings[i].ordinal));
          cycles = made_at(timings[i].last_edge, latency) - made_at(timings[i].first_data_edge, latency) + 1;
          rate   = real'(timings[i].samples) / real'(cycles);
          if (rate < lowest) begin
            lowest       = rate;
            worst_cycles = cycles;
          end
        end
      end
    return lowest;
  endfunction

  // ----------------------------------------------------------
  // smoke
  // ----------------------------------------------------------

  task automatic smoke_steps();
    ahb_req_t req;
    longint   last;
    check_reset_values();

    req = make_req(0, ADDR_CTRL, 0, RESP_OKAY);
    req.idle_select = 1;
    void'(ahb_post(req));
    read_error(12'h01C);
    write_error(12'h0FC, 32'd1);

    start_capture(5, 6, 128);
    plan_triggers(5, 0, 40, last);
    wait_cycle(last + 40);
    wait_segments(5, 4000);
    drain(4000);
    check_settings();
    read_check(ADDR_POINTERS, {9'd0, 7'd5, 1'b0, 7'd5, 1'b0, 7'd5}, '1);
  endtask

  task automatic run_smoke();
    bring_up();
    smoke_steps();
  endtask

  // ----------------------------------------------------------
  // workload
  // ----------------------------------------------------------

  // Bank of each segment's start word, for segments whose slot take is
  // exact. Every one of the four must occur, so the prefetch meets capture
  // in every bank order at a segment boundary.
  task automatic check_start_phases(input int first, input int stop);
    int     counts [4];
    longint trigger_pair;
    int     position;
    int     start_pair;
    counts = '{0, 0, 0, 0};
    for (int i = first; i < stop; i++) begin
      if (segs[i].restart_lo != segs[i].restart_hi)
        continue;
      trigger_pair = align_down(segs[i].trigger_cyc);
      position     = int'(((trigger_pair - segs[i].restart_lo) / 2) % longint'(segs[i].pairs));
      start_pair   = (position + segs[i].post) % segs[i].pairs;
      counts[start_pair % 4]++;
    end
    note($sformatf("segments starting in bank phase 0 to 3: %0d %0d %0d %0d",
                   counts[0], counts[1], counts[2], counts[3]));
    foreach (counts[i])
      if (counts[i] == 0)
        fail($sformatf("no segment starts in bank phase %0d", i));
  endtask

  // The triggers come faster than the readout, so the sequencer never waits
  // for a closed segment and every slot stays open, with capture writing
  // every cycle.
  task automatic run_workload();
    longint cycle;
    longint start;
    real    rate_small;
    real    rate_large;
    real    rate;
    int     latency;
    longint cycles_small;
    longint cycles_large;
    bring_up();
    ready_mode = READY_HIGH;
    start      = cyc_now;

    start_capture(4, 4, 100);
    measure_tag = 1;
    cycle = cyc_now + 40;
    for (int i = 0; i < 6; i++) begin
      trigger_at[cycle] = 1;
      cycle += 20;
    end
    for (int i = 0; i < 58; i++) begin
      trigger_at[cycle] = 1;
      cycle += 50 + 2 * (i % 4);
    end
    wait_segments(64, 12000);
    drain(4000);
    check_start_phases(0, 64);

    start_capture(8, 64, 100);
    measure_tag = 2;
    cycle = cyc_now + 40 + 128;
    for (int i = 0; i < 2; i++) begin
      trigger_at[cycle] = 1;
      cycle += 300;
    end
    for (int i = 0; i < 5; i++) begin
      trigger_at[cycle] = 1;
      cycle += 1010;
    end
    wait_segments(71, 12000);
    drain(4000);

    latency    = port_latency();
    rate       = 0.0;
    if (latency >= 0) begin
      rate_small = busy_rate(1, latency, cycles_small);
      rate_large = busy_rate(2, latency, cycles_large);
      rate       = rate_small < rate_large ? rate_small : rate_large;
      note($sformatf("busy rate %0.4f at k = 4 (%0d cycles), %0.4f at k = 8 (%0d cycles)",
                     rate_small, cycles_small, rate_large, cycles_large));
    end
    $display("FIGURE out_rate_busy %0.4f", rate);
    $display("FIGURE cycles %0d", cyc_now - start);
    if (rate < 1.9)
      fail($sformatf("output rate with capture busy is %0.4f, at least 1.9 required", rate));
  endtask

  // ----------------------------------------------------------
  // idle
  // ----------------------------------------------------------

  // The first segment is left out of out_rate_idle, because its first words
  // wait in the FIFO while the readout is held.
  task automatic run_idle();
    longint    last;
    real       rate;
    int        latency;
    longint    cycles;
    bit [31:0] low;
    bit [31:0] high;
    bring_up();

    ready_mode = READY_LOW;
    start_capture(8, 40, 512);
    plan_triggers(3, 0, 60, last);
    wait_cycle(last + 120);
    disarm();
    measure_tag = 1;
    ready_mode  = READY_HIGH;
    wait_segments(3, 8000);
    drain(4000);
    latency = port_latency();
    rate    = 0.0;
    if (latency >= 0) begin
      rate = idle_rate(1, 1, latency, cycles);
      note($sformatf("idle rate %0.4f, lowest segment made in %0d cycles", rate, cycles));
    end
    $display("FIGURE out_rate_idle %0.4f", rate);
    if (rate < 2.0)
      fail($sformatf("output rate with capture idle is %0.4f, 2.0 required", rate));

    // k = 12, P = S: one slot, no pre-trigger part, 4095 in the length field
    measure_tag = 2;
    data_mode   = 1;
    configure(12, 2048);
    load_settings(200, 1);
    arm();
    plan_triggers(1, 0, 10, last);
    wait_cycle(last + 4200);
    disarm();
    wait_segments(4, 20000);
    read_value(ADDR_DESC, low);
    read_value(ADDR_DESC + 12'd4, high);
    check_descriptor(segs[3], low, high, "descriptor of the k = 12 segment");
    drain(4000);

    // short segments straight after the long one
    configure(4, 4);
    arm();
    plan_triggers(2, 0, 10, last);
    wait_cycle(last + 40);
    wait_segments(6, 3000);
    drain(4000);
  endtask

  // ----------------------------------------------------------
  // boundaries
  // ----------------------------------------------------------

  // Start words anywhere in the slot, so segments wrap across word, bank and
  // slot ends, and triggers alternate between the two beats of a word.
  task automatic run_boundaries();
    int     sizes  [6] = '{4, 5, 6, 7, 9, 10};
    int     done;
    int     counts [6] = '{6, 5, 4, 3, 2, 1};
    int     pairs;
    int     post;
    longint cycle;
    longint last;
    bring_up();
    ready_mode = READY_HIGH;

    for (int phase = 0; phase < 6; phase++) begin
      if (phase != 0)
        smp_reset_cycle(RESET_MIN_NS);
      data_mode = phase % 2;
      pairs = 1 << (sizes[phase] - 1);
      case (phase % 3)
        0:       post = 1;
        1:       post = pairs;
        default: post = random_range(1, pairs);
      endcase

      // a new time base at an odd old timestamp
      smp_wait(random_range(1, 9));
      sync_request = 1;
      smp_wait(4);

      start_capture(sizes[phase], post, 300);
      done  = segments_done;
      cycle = cyc_now + 40 + 2 * longint'(pairs - post);
      for (int i = 0; i < counts[phase]; i++) begin
        cycle += longint'(random_range(0, 2 * pairs));
        if (is_even(cycle) != (i % 2 == 0))
          cycle++;
        trigger_at[cycle] = 1;
        last  = cycle;
        cycle = cycle + 2 * longint'(pairs) + 2;
      end
      wait_cycle(last + 2 * longint'(post) + 20);
      wait_segments(done + counts[phase], 10000);
      drain(6000);
    end
  endtask

  // ----------------------------------------------------------
  // gaps
  // ----------------------------------------------------------

  task automatic plan_gap(input longint cycle, input bit low_band, input bit high_band);
    if (low_band)
      gap_lo[cycle] = 1;
    if (high_band)
      gap_hi[cycle] = 1;
  endtask

  task automatic check_gaps();
    read_check(ADDR_STATUS, {16'd0, 8'(model_gaps > 255 ? 255 : model_gaps), 8'd0}, 32'h0000ff00);
  endtask

  task automatic run_gaps();
    int     pairs;
    int     post;
    int     done;
    longint base;
    longint fill;
    bring_up();
    ready_mode = READY_HIGH;
    start_capture(5, 6, 200);
    pairs = 16;
    post  = 6;
    smp_wait(60);
    done = segments_done;

    // low band, one beat, in the pre-trigger part
    base = align_up(cyc_now + 10);
    plan_gap(base + 1, 1, 0);
    trigger_at[base + 2 + 2 * (pairs - post) + 6] = 1;
    model_gaps++;
    wait_cycle(base + 2 * pairs + 60);
    wait_segments(done + 1, 3000);
    check_gaps();

    // high band, both beats, in the post-trigger part: abandoned, then a
    // later trigger closes a segment
    base = align_up(cyc_now + 10);
    trigger_at[base] = 1;
    plan_gap(base + 4, 0, 1);
    plan_gap(base + 5, 0, 1);
    model_gaps++;
    trigger_at[base + 6 + 2 * (pairs - post) + 3] = 1;
    wait_cycle(base + 4 * pairs + 60);
    wait_segments(done + 2, 3000);
    check_gaps();

    // both bands, then a trigger too early after the restart and a due one
    base = align_up(cyc_now + 10);
    plan_gap(base, 1, 1);
    model_gaps++;
    trigger_at[base + 2 + 2 * (pairs - post) - 4] = 1;
    trigger_at[base + 2 + 2 * (pairs - post) + 1] = 1;
    wait_cycle(base + 4 * pairs + 60);
    wait_segments(done + 3, 3000);
    check_gaps();

    // a trigger on a beat of the gap itself
    base = align_up(cyc_now + 10);
    plan_gap(base + 1, 1, 0);
    trigger_at[base + 1] = 1;
    model_gaps++;
    trigger_at[base + 2 + 2 * (pairs - post) + 2] = 1;
    wait_cycle(base + 4 * pairs + 60);
    wait_segments(done + 4, 3000);
    check_gaps();

    // lone beats: only the odd beat of a pair in both bands
    base = align_up(cyc_now + 10);
    plan_gap(base, 1, 1);
    model_gaps++;
    trigger_at[base + 1] = 1;
    trigger_at[base + 2 + 2 * (pairs - post) + 8] = 1;
    wait_cycle(base + 4 * pairs + 60);
    wait_segments(done + 5, 3000);
    check_gaps();

    // two gaps one complete pair apart
    base = align_up(cyc_now + 10);
    plan_gap(base + 1, 0, 1);
    plan_gap(base + 4, 0, 1);
    model_gaps += 2;
    trigger_at[base + 6 + 2 * (pairs - post) + 4] = 1;
    wait_cycle(base + 4 * pairs + 60);
    wait_segments(done + 6, 3000);
    check_gaps();

    // saturation of STATUS.GAPS
    base = align_up(cyc_now + 10);
    for (int i = 0; i < 260; i++)
      plan_gap(base + 4 * i + 1, i % 2, 1);
    model_gaps += 260;
    wait_cycle(base + 4 * 260 + 10);
    check_gaps();
    trigger_at[cyc_now + 2 * (pairs - post) + 20] = 1;
    wait_cycle(cyc_now + 4 * pairs + 80);
    wait_segments(done + 7, 3000);
    if (model_gaps > 255)
      model_gaps = 255;
    drain(3000);

    // S - P = 120: triggers up to one pair before the fill is complete are
    // ignored, and the first beat after it is taken
    start_capture(8, 8, 200);
    pairs = 128;
    post  = 8;
    smp_wait(60);
    done = segments_done;
    base = align_up(cyc_now + 10);
    plan_gap(base, 1, 1);
    fill = base + 2 + 2 * longint'(pairs - post);
    trigger_at[fill - 66] = 1;
    trigger_at[fill - 2]  = 1;
    trigger_at[fill - 1]  = 1;
    trigger_at[fill]      = 1;
    wait_cycle(fill + 2 * longint'(post) + 60);
    wait_segments(done + 1, 3000);
    check_gaps();
    drain(3000);

    // STATUS.GAPS is saturated, so the adc_sync cases start from rst_smp_n
    smp_reset_cycle(RESET_MIN_NS);
    sync_cases();
  endtask

  // ----------------------------------------------------------
  // sync_in_slot
  // ----------------------------------------------------------

  // Reads STATUS.GAPS and then follows the design's count, so that each
  // case is judged by its own increment.
  task automatic check_gaps_step(input string where);
    bit [31:0] status;
    read_value(ADDR_STATUS, status);
    if (int'(status[15:8]) != model_gaps) begin
      fail($sformatf("STATUS.GAPS is %0d after %s (last adc_sync sampled at %0.3f ns), %0d expected",
                     status[15:8], where, sync_edge_time, model_gaps));
      model_gaps = int'(status[15:8]);
    end
  endtask

  task automatic check_last_descriptor(input string where);
    int        ordinal;
    bit [11:0] addr;
    bit [31:0] low;
    bit [31:0] high;
    ordinal = segs.size() - 1;
    addr    = ADDR_DESC + 12'(8 * segs[ordinal].index);
    read_value(addr, low);
    read_value(addr + 12'd4, high);
    check_descriptor(segs[ordinal], low, high, where);
  endtask

  // adc_sync pulses while a slot is open, at k = 5 and P = 6 (10 pre-trigger
  // pairs). Each one starts a new time base and restarts the slot, so a
  // trigger that the old fill would have accepted is ignored and the
  // segment that follows is placed from the new time base alone.
  task automatic sync_cases();
    int     pairs;
    int     post;
    int     done;
    longint fill;
    longint span;
    longint base;
    longint sync;

    ready_mode = READY_HIGH;
    start_capture(5, 6, 200);
    pairs = 16;
    post  = 6;
    fill  = 2 * longint'(pairs - post);
    span  = 2 * longint'(post);
    smp_wait(60);
    done = segments_done;

    // even beat of the full pre-trigger part
    base = align_up(cyc_now + 10);
    sync = base + 6;
    sync_at[sync] = 1;
    model_gaps++;
    trigger_at[sync + fill - 2] = 1;
    trigger_at[sync + fill + 1] = 1;
    wait_cycle(sync + fill + span + 40);
    wait_segments(done + 1, 3000);
    check_gaps_step("an adc_sync in the pre-trigger part");
    check_last_descriptor("segment after an adc_sync in the pre-trigger part");

    // odd beat: the pair it cuts carries a trigger, which is ignored
    base = align_up(cyc_now + 10);
    sync = base + 5;
    sync_at[sync] = 1;
    model_gaps++;
    trigger_at[base + 4] = 1;
    trigger_at[sync + fill] = 1;
    wait_cycle(sync + fill + span + 40);
    wait_segments(done + 2, 3000);
    check_gaps_step("an adc_sync on an odd beat");
    check_last_descriptor("segment after an adc_sync on an odd beat");

    // post-trigger part: the segment is abandoned
    base = align_up(cyc_now + 10);
    sync = base + 6;
    trigger_at[base] = 1;
    sync_at[sync] = 1;
    model_gaps++;
    trigger_at[sync + fill - 1] = 1;
    trigger_at[sync + fill + 2] = 1;
    wait_cycle(sync + fill + span + 40);
    wait_segments(done + 3, 3000);
    check_gaps_step("an adc_sync in the post-trigger part");

    // odd beat of the last post-trigger pair, in the cycle that would close
    base = align_up(cyc_now + 10);
    sync = base + span - 1;
    trigger_at[base + 1] = 1;
    sync_at[sync] = 1;
    model_gaps++;
    trigger_at[sync + fill + 1] = 1;
    wait_cycle(sync + fill + span + 40);
    wait_segments(done + 4, 3000);
    check_gaps_step("an adc_sync on the closing beat");

    // two on consecutive beats, with a trigger on the second
    base = align_up(cyc_now + 10);
    sync = base + 3;
    sync_at[sync - 1] = 1;
    sync_at[sync]     = 1;
    model_gaps += 2;
    trigger_at[sync] = 1;
    trigger_at[sync + fill] = 1;
    wait_cycle(sync + fill + span + 40);
    wait_segments(done + 5, 3000);
    check_gaps_step("two adc_sync beats in a row");

    // odd beat of pair 0 of the slot taken at a close
    base = align_up(cyc_now + 10);
    sync = base + span + 1;
    trigger_at[base] = 1;
    sync_at[sync] = 1;
    model_gaps++;
    trigger_at[sync + fill - 1] = 1;
    trigger_at[sync + fill] = 1;
    wait_cycle(sync + fill + span + 40);
    wait_segments(done + 7, 3000);
    check_gaps_step("an adc_sync on the second beat of a new slot");
    check_last_descriptor("segment after an adc_sync on the second beat of a new slot");

    // first beat of the slot taken at a close, which is pair 0 of that slot
    base = align_up(cyc_now + 10);
    sync = base + span;
    trigger_at[base] = 1;
    sync_at[sync] = 1;
    model_gaps++;
    trigger_at[sync + fill - 2] = 1;
    trigger_at[sync + fill] = 1;
    wait_cycle(sync + fill + span + 40);
    wait_segments(done + 9, 3000);
    check_gaps_step("an adc_sync on the first beat of a new slot");
    check_last_descriptor("segment after an adc_sync on the first beat of a new slot");

    // disarmed: a new time base, and no gap
    drain(3000);
    sync_request = 1;
    smp_wait(4);
    check_gaps_step("an adc_sync while disarmed");
  endtask

  task automatic run_sync_in_slot();
    bring_up();
    sync_cases();
  endtask

  // ----------------------------------------------------------
  // full
  // ----------------------------------------------------------

  // Memory full with a trigger on every beat, so each free slot is taken and
  // rewritten at once. Every header is checked against the model.
  task automatic run_full();
    int        ordinal;
    int        slot;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] value;
    real       edge_time;
    real       offsets [6] = '{-5.0, -2.0, -0.5, 0.5, 2.0, 5.0};
    int        done;
    bring_up();
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    start_capture(6, 8, 200);
    trigger_mode = TRIGGER_ALWAYS;
    wait_segments(20, 20000);

    // descriptor read across a slot recycle
    ordinal = stream_seg;
    if (stream_pos < 2)
      ordinal++;
    stall_at(ordinal, segs.size() > ordinal ? segs[ordinal].words - 2 : 248, 4000);
    slot = segs[ordinal].index;
    read_value(ADDR_DESC + 12'(8 * slot), low);
    check_descriptor(segs[ordinal], low, {8'd0, 24'(segs[ordinal].stamp >> 8)}, "DESC_LO before the recycle");
    ready_stall = 0;
    wait_segments(ordinal + 1, 2000);
    smp_wait(400);
    read_value(ADDR_DESC + 12'(8 * slot + 4), high);
    if (high != 32'(segs[ordinal].stamp >> 8))
      fail($sformatf("DESC_HI of slot %0d reads 0x%08h after the slot was rewritten, latched 0x%08h expected",
                     slot, high, 32'(segs[ordinal].stamp >> 8)));
    read_value(ADDR_DESC + 12'(8 * slot), low);
    read_value(ADDR_DESC + 12'(8 * ((slot + 5) % slots_of(model_k)) + 4), high);
    desc_checks.push_back('{ordinal: ordinal + slots_of(model_k), low: low, high: high});

    // rst_rd_n around the acceptance of a LAST word, with its slot retaken
    // at once: the replay starts after an accepted segment, never with it
    for (int sweep = 0; sweep < 6; sweep++) begin
      ordinal = stream_seg;
      if (stream_pos < 2)
        ordinal++;
      stall_at(ordinal, segs.size() > ordinal ? segs[ordinal].words - 1 : 249, 4000);
      rd_wait(30);
      if (rd_valid !== 1'b1)
        fail("LAST word not presented while the readout is held");
      @(posedge rd_clock);
      edge_time = $realtime;
      #0.5;
      ready_stall = 0;
      ready_mode  = READY_HIGH;
      #(edge_time + rd_period + offsets[sweep] - $realtime);
      done = segments_done;
      pulse_resets(0, 0, 1, RESET_MIN_NS);
      ready_mode = READY_RANDOM;
      wait_segments(done + 2, 4000);
    end

    ready_mode = READY_HIGH;
    drain(40000);
  endtask

  // ----------------------------------------------------------
  // config
  // ----------------------------------------------------------

  task automatic run_config();
    ahb_req_t  req;
    bit        err;
    bit        lost;
    bit [31:0] data;
    longint    last;
    bit [11:0] unlisted [8] = '{12'h01C, 12'h020, 12'h0FC, 12'h17C, 12'h1FC, 12'h400, 12'h800, 12'hFFC};
    bit [31:0] value;
    int        pointer_read;
    bring_up();
    check_reset_values();

    // values out of range
    write_error(ADDR_SLOT_CFG, 32'd3);
    write_error(ADDR_SLOT_CFG, 32'd13);
    write_error(ADDR_SLOT_CFG, 32'd0);
    write_error(ADDR_SLOT_CFG, 32'd15);
    write_error(ADDR_POST_CFG, 32'd0);
    write_error(ADDR_POST_CFG, 32'd9);
    write_ok(ADDR_POST_CFG, 32'd8);
    write_ok(ADDR_POST_CFG, 32'd1);
    write_ok(ADDR_SLOT_CFG, 32'd12);
    write_ok(ADDR_POST_CFG, 32'd2048);
    write_error(ADDR_POST_CFG, 32'd2049);
    write_error(ADDR_POST_CFG, 32'd4095);
    read_check(ADDR_SLOT_CFG, 32'd12, '1);
    read_check(ADDR_POST_CFG, 32'd2048, '1);
    write_ok(ADDR_POST_CFG, 32'd4);
    write_ok(ADDR_SLOT_CFG, 32'd5);

    // register map
    foreach (unlisted[i]) begin
      read_error(unlisted[i]);
      write_error(unlisted[i], random_word());
    end
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      req      = make_req(0, ADDR_CTRL, 0, RESP_ERROR);
      req.size = 3'(size);
      ahb_transfer(req, err, lost, data);
      req      = make_req(1, ADDR_LO_FREQ, random_word(), RESP_ERROR);
      req.size = 3'(size);
      ahb_transfer(req, err, lost, data);
    end
    read_check(ADDR_LO_FREQ, 32'd0, '1);
    write_ok(ADDR_COEF_LO, 32'h3ff);
    read_check(ADDR_COEF_LO, 32'hffffffff, '1);
    write_ok(ADDR_COEF_LO + 12'd4, 32'h200);
    read_check(ADDR_COEF_LO + 12'd4, 32'hfffffe00, '1);
    write_ok(ADDR_COEF_HI + 12'(8 * taps - 4), 32'hfffff5a5);
    read_check(ADDR_COEF_HI + 12'(8 * taps - 4), 32'h000001a5, '1);
    write_ok(ADDR_LO_FREQ, 32'ha5c3_0f96);
    read_check(ADDR_LO_FREQ, 32'ha5c3_0f96, '1);
    write_ok(ADDR_CTRL, 32'hfffffffe);
    read_check(ADDR_CTRL, 32'd0, '1);
    write_ok(ADDR_APPLY, 32'd0);
    read_check(ADDR_APPLY, 32'd0, '1);
    check_settings();

    // while armed and capture busy
    load_settings(200, 1);
    arm();
    smp_wait(20);
    read_check(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003);
    write_error(ADDR_SLOT_CFG, 32'd6);
    write_error(ADDR_POST_CFG, 32'd5);
    write_error(ADDR_SLOT_CFG, 32'd5);

    // disarmed with one segment unread
    ready_mode = READY_LOW;
    plan_triggers(1, 0, 10, last);
    wait_cycle(last + 60);
    disarm();
    read_check(ADDR_STATUS, {9'd0, 7'd1, 16'd0}, 32'h007f_0003);
    read_check(ADDR_POINTERS, {9'd0, 7'd0, 8'd0, 1'b0, 7'd1}, 32'h007f_007f);
    write_error(ADDR_SLOT_CFG, 32'd6);
    write_error(ADDR_POST_CFG, 32'd5);
    check_settings();
    ready_mode = READY_HIGH;
    wait_segments(1, 3000);
    drain(3000);

    // idle again: the same writes are taken
    configure(6, 10);
    check_settings();
    arm();
    plan_triggers(2, 0, 30, last);
    wait_cycle(last + 40);
    wait_segments(3, 3000);
    drain(3000);
    read_check(ADDR_POINTERS, {9'd0, 7'd3, 1'b0, 7'd3, 1'b0, 7'd3}, '1);

    // every shadow register with random values, half of them negative
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 2 * taps; i++) begin
        write_ok(ADDR_COEF_LO + 12'(4 * i), random_word());
        write_ok(ADDR_COEF_HI + 12'(4 * i), random_word());
      end
      for (int i = 0; i < 4; i++) begin
        value = random_word();
        write_ok(ADDR_LO_FREQ, value);
        read_check(ADDR_LO_FREQ, value, '1);
      end
      check_settings();
    end

    // 40 segments held unread, so the counts reach bit 5 of each field
    configure(4, 4);
    ready_mode = READY_LOW;
    arm();
    plan_triggers(40, 0, 6, last);
    wait_cycle(last + 40);
    disarm();
    rd_wait(20);
    read_value(ADDR_POINTERS, data);
    pointer_read = int'(data[14:8]);
    if (data[6:0] != 7'd43 || data[22:16] != 7'd3 || data[31:23] != 0 || data[15] || data[7]
        || pointer_read < 4 || pointer_read > 5)
      fail($sformatf("POINTERS reads 0x%08h with 40 segments held, head 43, read 4 or 5, tail 3 expected", data));
    read_check(ADDR_STATUS, {2'b00, 7'(43 - pointer_read), 7'd40, 8'(model_gaps), 6'd0, 1'b0, 1'b0}, '1);
    ready_mode = READY_HIGH;
    wait_segments(43, 4000);
    drain(3000);
    read_check(ADDR_POINTERS, {9'd0, 7'd43, 1'b0, 7'd43, 1'b0, 7'd43}, '1);
  endtask

  // ----------------------------------------------------------
  // apply
  // ----------------------------------------------------------

  task automatic run_apply();
    bit [31:0] data;
    bit        err;
    bit        frozen;
    int        value;
    int        ordinal;
    int        remaining [4] = '{17, 18, 16, 19};
    bring_up();
    ready_mode = READY_HIGH;
    start_capture(4, 4, 150);
    trigger_mode   = TRIGGER_PERIODIC;
    trigger_period = 30;
    trigger_next   = cyc_now + 40;

    // LO and coefficient writes at random points around segment starts,
    // with an APPLY after half of the coefficients
    for (int round = 0; round < 6; round++) begin
      wait_head0();
      smp_wait(random_range(0, 70));
      reg_write(ADDR_LO_FREQ, random_word(), RESP_ANY, err);
      for (int i = 0; i < taps; i++) begin
        reg_write(ADDR_COEF_LO + 12'(4 * i), 32'(random_range(-200, 199)), RESP_ANY, err);
        reg_write(ADDR_COEF_HI + 12'(4 * i), 32'(random_range(-200, 199)), RESP_ANY, err);
      end
      write_ok(ADDR_APPLY, 32'd1);
      for (int i = taps; i < 2 * taps; i++) begin
        reg_write(ADDR_COEF_LO + 12'(4 * i), 32'(random_range(-200, 199)), RESP_ANY, err);
        reg_write(ADDR_COEF_HI + 12'(4 * i), 32'(random_range(-200, 199)), RESP_ANY, err);
      end
      write_ok(ADDR_APPLY, 32'd1);
    end
    wait_apply_done();

    // with the readout held at the next segment's HEAD0, the sequencer is
    // preparing and the copy must wait: APPLY reads 1 and shadow writes fail
    frozen = 0;
    for (int attempt = 0; attempt < 4 && !frozen; attempt++) begin
      wait_apply_done();
      wait_head0();
      ordinal = stream_seg;
      stall_at(ordinal, 58 - remaining[attempt], 2000);
      smp_wait(150);
      write_ok(ADDR_LO_FREQ, random_word());
      write_ok(ADDR_APPLY, 32'd1);
      read_value(ADDR_APPLY, data);
      if (data[0]) begin
        frozen = 1;
        value  = shadow_lo[0] + 1;
        write_error(ADDR_COEF_LO, 32'(value));
        write_error(ADDR_LO_FREQ, random_word());
        read_check(ADDR_COEF_LO, 32'(shadow_lo[0]), '1);
        read_check(ADDR_APPLY, 32'd1, '1);
      end
      ready_stall = 0;
    end
    if (!frozen)
      fail("APPLY never read 1 while the readout was held before a segment start");
    wait_apply_done();
    wait_segments(segments_done + 3, 3000);
    drain(20000);
  endtask

  // ----------------------------------------------------------
  // ready
  // ----------------------------------------------------------

  task automatic run_ready();
    int percents [4] = '{10, 50, 90, 35};
    bring_up();
    start_capture(5, 10, 250);
    trigger_mode   = TRIGGER_PERIODIC;
    trigger_period = 150;
    trigger_next   = cyc_now + 40;
    foreach (percents[i]) begin
      ready_mode    = READY_RANDOM;
      ready_percent = percents[i];
      wait_segments(segments_done + 2, 6000);
    end
    ready_mode = READY_LOW;
    rd_wait(500);
    ready_mode = READY_HIGH;
    wait_segments(segments_done + 2, 6000);
    drain(20000);
  endtask

  // ----------------------------------------------------------
  // reset_alone
  // ----------------------------------------------------------

  task automatic run_reset_alone();
    ahb_req_t  req;
    int        id;
    bit        err;
    bit        lost;
    bit [31:0] data;
    int        positions [5] = '{1, 2, 3, 60, 121};
    int        done;
    bring_up();
    ready_mode = READY_HIGH;
    start_capture(5, 8, 200);
    trigger_mode   = TRIGGER_PERIODIC;
    trigger_period = 100;
    trigger_next   = cyc_now + 40;
    wait_segments(2, 3000);

    // rst_rd_n alone, with the readout held at several words of a segment
    foreach (positions[i]) begin
      stall_at(stream_seg + 1, positions[i], 3000);
      rd_wait(random_range(2, 30));
      #(real'(random_range(1, 7)));
      done = segments_done;
      pulse_resets(0, 0, 1, RESET_MIN_NS + real'(random_range(0, 40)));
      wait_segments(done + 2, 3000);
    end

    // rst_rd_n alone while words flow
    for (int i = 0; i < 3; i++) begin
      rd_wait(random_range(10, 200));
      #(real'(random_range(1, 7)));
      done = segments_done;
      pulse_resets(0, 0, 1, RESET_MIN_NS);
      wait_segments(done + 1, 3000);
    end

    // hresetn alone with a write in the bridge; the write repeats the value
    // held, so either outcome leaves it
    for (int i = 0; i < 3; i++) begin
      id = ahb_post(make_req(1, ADDR_LO_FREQ, shadow_freq, RESP_ANY));
      hclk_wait(random_range(1, 6));
      req            = make_req(0, ADDR_CTRL, 0, RESP_OKAY);
      req.check_data = 1;
      req.data       = 32'd1;
      pulse_hresetn_first(RESET_MIN_NS, req);
      ahb_wait(id, err, lost, data);
      check_settings();
    end
    done = segments_done;
    wait_segments(done + 2, 3000);

    // rst_smp_n alone: ERROR for every access while it is held, ADC ignored
    trigger_mode = TRIGGER_ALWAYS;
    fork
      pulse_resets(1, 0, 0, RESET_MIN_NS + 200.0);
      begin
        #(100.0);
        read_error(ADDR_CTRL);
        write_error(ADDR_LO_FREQ, 32'h1234_5678);
        read_error(ADDR_COEF_LO);
      end
    join
    accesses_after_smp_release();
    smp_wait(100);
    trigger_mode = TRIGGER_OFF;
    restart_smp();
    check_reset_values();
    check_settings();

    start_capture(5, 8, 200);
    trigger_mode   = TRIGGER_PERIODIC;
    trigger_period = 100;
    trigger_next   = cyc_now + 40;
    wait_segments(segments_done + 3, 3000);
    drain(6000);

    scan_clock_phase();
  endtask

  // ----------------------------------------------------------
  // Test mode
  // ----------------------------------------------------------

  // The functional clocks stop low before test_mode rises, and scan_clk is
  // low at each switch, so no register sees a short pulse.
  task automatic enter_test_mode();
    functional_clocks = 0;
    #(hclk_period);
    @(negedge scan_clk);
    #1;
    test_mode = 1;
  endtask

  task automatic leave_test_mode();
    @(negedge scan_clk);
    #1;
    test_mode         = 0;
    functional_clocks = 1;
  endtask

  // With test_mode at 1 and scan_en at 0 every register runs on scan_clk,
  // so AHB, capture and readout must all work with the functional clocks
  // stopped. The reset inputs are then asserted, and the bypassed
  // synchronisers must keep every internal reset released.
  task automatic scan_clock_phase();
    bit [31:0] value;
    longint    last;
    enter_test_mode();
    value = random_word();
    write_ok(ADDR_LO_FREQ, value);
    read_check(ADDR_LO_FREQ, value, '1);
    ready_mode = READY_HIGH;
    start_capture(4, 3, 200);
    plan_triggers(2, 0, 10, last);
    wait_cycle(last + 40);
    wait_segments(segments_done + 2, 2000);
    drain(2000);

    // reset inputs asserted, nothing cleared
    rst_smp_n = 0;
    hresetn   = 0;
    rst_rd_n  = 0;
    smp_wait(50);
    check_settings();
    arm();
    plan_triggers(1, 0, 10, last);
    wait_cycle(last + 40);
    wait_segments(segments_done + 1, 2000);
    drain(2000);

    // back to the functional clocks through a full reset
    assert_resets(1, 1, 1);
    leave_test_mode();
    #(RESET_MIN_NS);
    release_resets(1, 1, 1);
    hclk_wait(2);
    accesses_after_smp_release();
    restart_smp();
    check_reset_values();
    start_capture(5, 8, 200);
    plan_triggers(2, 0, 20, last);
    wait_cycle(last + 40);
    wait_segments(segments_done + 2, 3000);
    drain(4000);
  endtask

  // ----------------------------------------------------------
  // reset_sweep
  // ----------------------------------------------------------

  task automatic random_traffic(input int cycles);
    int slot_log2;
    slot_log2 = segs.size() == 0 ? random_range(4, 6) : model_k;
    start_capture(slot_log2, random_range(1, 8), 300);
    trigger_mode    = TRIGGER_RANDOM;
    trigger_percent = random_range(1, 4);
    ready_mode      = READY_RANDOM;
    ready_percent   = random_range(30, 100);
    smp_wait(cycles);
  endtask

  localparam bit [31:0] SWEEP_SLOT_CFG = 32'd5;
  localparam bit [31:0] SWEEP_POST_CFG = 32'd3;
  localparam int        SWEEP_FIRST_NS = -29;
  localparam int        SWEEP_STEP_NS  = 2;
  localparam int        SWEEP_STEPS    = 81;

  // Waits until the slave serves clk_smp again, checks both settings at
  // their reset values and sets them away from those.
  task automatic settings_after_smp_release();
    bit [31:0] data;
    bit        err;
    int        polls;
    polls = 0;
    do begin
      reg_read(ADDR_POST_CFG, RESP_ANY, data, err);
      polls++;
      if (!err && data != 32'd4)
        fail($sformatf("POST_CFG reads 0x%08h after rst_smp_n, 4 expected", data));
    end while (err && polls < 12);
    if (err)
      fail("no OKAY response within 12 accesses after rst_smp_n was released");
    read_check(ADDR_SLOT_CFG, 32'd4, '1);
    write_ok(ADDR_SLOT_CFG, SWEEP_SLOT_CFG);
    write_ok(ADDR_POST_CFG, SWEEP_POST_CFG);
  endtask

  // One access whose address phase is planned four hclk edges ahead, with
  // rst_smp_n asserted offset ns from that edge. An odd offset keeps the
  // assertion 1 ns away from every hclk edge, so the order of tied events
  // is not left to the simulator. The release before each step leaves the
  // two clocks at almost the same phase, so a random wait of one to six
  // hclk cycles moves the access to a new phase of clk_smp.
  task automatic access_across_smp_reset(input ahb_req_t req, input int offset, output bit err,
                                         output bit [31:0] data, output real start, output real stop);
    real planned;
    bit  lost;
    hclk_wait(random_range(1, 6));
    planned = $realtime + 4.0 * hclk_period;
    fork
      begin
        #(planned + real'(offset) - $realtime);
        pulse_resets(1, 0, 0, RESET_MIN_NS);
      end
      begin
        hclk_wait(2);
        #2;
        ahb_transfer(req, err, lost, data);
      end
    join
    start = addr_phase_time;
    stop  = data_end_time;
    if (lost)
      fail($sformatf("%s lost without hresetn", req_text(req)));
    if (start < planned - 0.5 || start > planned + 0.5)
      fail($sformatf("address phase of %s at %0.3f ns, %0.3f ns planned", req_text(req), start, planned));
  endtask

  // rst_smp_n in 2 ns steps from before the address phase of one access to
  // after its data phase. A read ends with ERROR or with the value written,
  // and a write to STATUS ends with ERROR. The first wrong step of a sweep
  // is reported in full and the rest are counted, so every sweep gets its
  // report within the error limit.
  task automatic sweep_smp_reset(input string name, input bit write, input bit [11:0] addr,
                                 input bit [31:0] expected);
    ahb_req_t  req;
    bit        err;
    bit [31:0] data;
    real       start;
    real       stop;
    real       shortest;
    real       longest;
    int        offset;
    int        errors;
    int        okays;
    int        met;
    int        wrong;
    int        last_wrong;
    string     outcome;
    errors   = 0;
    okays    = 0;
    met      = 0;
    wrong    = 0;
    shortest = 1.0e9;
    longest  = 0.0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      offset = SWEEP_FIRST_NS + step * SWEEP_STEP_NS;
      req    = make_req(write, addr, random_word(), RESP_ANY);
      access_across_smp_reset(req, offset, err, data, start, stop);
      if (stop - start < shortest)
        shortest = stop - start;
      if (stop - start > longest)
        longest = stop - start;
      if (err)
        errors++;
      else begin
        okays++;
        if (real'(offset) < stop - start)
          met++;
        if (write || data != expected) begin
          outcome = write ? "OKAY, ERROR expected"
                          : $sformatf("OKAY with 0x%08h, ERROR or OKAY with 0x%08h expected", data, expected);
          if (wrong == 0)
            fail($sformatf("%s step %0d, rst_smp_n at %0d ns from the address phase: %s",
                           name, step, offset, outcome));
          wrong++;
          last_wrong = offset;
        end
      end
      settings_after_smp_release();
    end
    if (wrong > 1)
      fail($sformatf("%s: %0d steps ended with a wrong response, the last with rst_smp_n at %0d ns",
                     name, wrong, last_wrong));
    if (real'(offset) <= longest)
      fail($sformatf("%s: the last rst_smp_n at %0d ns falls before the data phase end at %0.0f ns",
                     name, offset, longest));
    note($sformatf("%s, rst_smp_n at %0d to %0d ns from the address phase, data phase ends at %0.0f to %0.0f ns: %s",
                   name, SWEEP_FIRST_NS, offset, shortest, longest,
                   $sformatf("%0d steps, %0d ERROR, %0d OKAY (%0d with rst_smp_n before the data phase end)",
                             SWEEP_STEPS, errors, okays, met)));
  endtask

  // The fabric adds no IDLE cycles and no other slave's transfers here, so
  // the address phase falls on the planned hclk edge.
  task automatic smp_reset_across_access();
    int other_percent;
    int idle_percent;
    disarm();
    write_ok(ADDR_SLOT_CFG, SWEEP_SLOT_CFG);
    write_ok(ADDR_POST_CFG, SWEEP_POST_CFG);
    other_percent     = ahb_other_percent;
    idle_percent      = ahb_idle_percent;
    ahb_other_percent = 0;
    ahb_idle_percent  = 0;

    sweep_smp_reset("read SLOT_CFG", 0, ADDR_SLOT_CFG, SWEEP_SLOT_CFG);
    sweep_smp_reset("read POST_CFG", 0, ADDR_POST_CFG, SWEEP_POST_CFG);
    sweep_smp_reset("write STATUS", 1, ADDR_STATUS, 32'd0);

    ahb_other_percent = other_percent;
    ahb_idle_percent  = idle_percent;
    read_check(ADDR_SLOT_CFG, SWEEP_SLOT_CFG, '1);
    read_check(ADDR_POST_CFG, SWEEP_POST_CFG, '1);
  endtask

  task automatic run_reset_sweep();
    bit        combos [7][3] = '{'{1, 0, 0}, '{0, 1, 0}, '{0, 0, 1}, '{1, 1, 0}, '{1, 0, 1}, '{0, 1, 1}, '{1, 1, 1}};
    int        id;
    bit        err;
    bit        lost;
    bit [31:0] data;
    bit [31:0] value;
    real       edge_time;
    bring_up();

    // each reset alone and together at the minimum length, from traffic
    foreach (combos[c]) begin
      random_traffic(random_range(200, 600));
      assert_resets(combos[c][0], combos[c][1], combos[c][2]);
      #(RESET_MIN_NS);
      release_resets(combos[c][0], combos[c][1], combos[c][2]);
      if (combos[c][0]) begin
        hclk_wait(2);
        accesses_after_smp_release();
        restart_smp();
        check_reset_values();
      end else begin
        hclk_wait(4);
        check_settings();
        trigger_mode = TRIGGER_OFF;
        drain(20000);
      end
      ready_mode = READY_HIGH;
      if (model_arm)
        drain(20000);
    end

    // hresetn in each hclk cycle of a bridge access
    load_light_settings();
    for (int delay = 0; delay < 12; delay++) begin
      id = ahb_post(make_req(delay % 2, ADDR_LO_FREQ, shadow_freq, RESP_ANY));
      hclk_wait(delay);
      #(real'(random_range(1, 9)));
      pulse_resets(0, 1, 0, RESET_MIN_NS);
      ahb_wait(id, err, lost, data);
      hclk_wait(2);
      read_check(ADDR_LO_FREQ, shadow_freq, '1);
    end

    // rst_smp_n in each hclk cycle of a bridge access
    for (int delay = 0; delay < 12; delay++) begin
      value = random_word();
      id = ahb_post(make_req(1, ADDR_LO_FREQ, value, RESP_ANY));
      hclk_wait(delay);
      #(real'(random_range(1, 9)));
      fork
        pulse_resets(1, 0, 0, RESET_MIN_NS);
        begin
          ahb_wait(id, err, lost, data);
          #(150.0);
          read_error(ADDR_LO_FREQ);
        end
      join
      accesses_after_smp_release();
      read_check(ADDR_LO_FREQ, 32'd0, '1);
    end
    restart_smp();

    // rst_smp_n and rst_rd_n in each eighth of a clk_rd cycle, with the
    // FIFO full (readout held) and flowing
    for (int phase = 0; phase < 16; phase++) begin
      // reset kind alternates, each sees all eight eighths, half of them
      // with the FIFO full
      configure(4, 4);
      load_light_settings();
      arm();
      trigger_mode   = TRIGGER_PERIODIC;
      trigger_period = 70;
      trigger_next   = cyc_now + 40;
      ready_mode     = (phase / 2) % 2 == 0 ? READY_LOW : READY_HIGH;
      smp_wait(random_range(150, 300));
      @(posedge rd_clock);
      edge_time = $realtime;
      #(edge_time + real'(phase / 2) * rd_period / 8.0 + 0.01 - $realtime);
      if (phase % 2 == 0) begin
        pulse_resets(1, 0, 0, RESET_MIN_NS);
        ready_mode = READY_HIGH;
        hclk_wait(2);
        accesses_after_smp_release();
        restart_smp();
        read_check(ADDR_STATUS, 32'd0, '1);
      end else begin
        pulse_resets(0, 0, 1, RESET_MIN_NS);
        ready_mode = READY_HIGH;
        wait_segments(segments_done + 1, 3000);
        drain(20000);
      end
    end

    // rst_smp_n in 2 ns steps across a settings read and a STATUS write
    smp_reset_across_access();
  endtask

  // ----------------------------------------------------------
  // handover
  // ----------------------------------------------------------

  // rst_rd_n after the acceptance of segment A's LAST word, with every slot
  // full and a trigger on every beat. The replay starts with B, tail stays
  // at B until B's LAST is accepted, and B's slot is not taken meanwhile.
  task automatic rd_reset_after_last();
    real       edge_time;
    int        ordinal;
    int        done;
    bit [31:0] data;
    for (int variant = 0; variant < 4; variant++) begin
      ordinal = stream_seg + 1;
      stall_at(ordinal, expected_words(ordinal) - 1, 6000);
      smp_wait(variant == 0 ? 1500 : 200);
      read_check(ADDR_STATUS, {9'd0, 7'd64, 16'd0}, 32'h007f_0000);
      @(posedge rd_clock);
      edge_time = $realtime;
      #0.5;
      ready_stall = 0;
      done = segments_done;
      case (variant)
        0:       #(edge_time + rd_period + 0.5 - $realtime);
        1:       #(edge_time + 2.0 * rd_period + 0.5 - $realtime);
        2:       stall_at(ordinal + 1, 1, 200);
        default: stall_at(ordinal + 1, 6, 200);
      endcase

      // stall_at returns on a clk_rd edge, and a reset asserted in that
      // time step would race the edge
      #(real'(random_range(1, 7)));
      if (segments_done != done + 1)
        fail($sformatf("LAST word of segment %0d not accepted before rst_rd_n", ordinal));
      pulse_resets(0, 0, 1, RESET_MIN_NS);
      ready_stall = 0;
      stall_at(ordinal + 1, 20, 4000);
      rd_wait(10);
      read_value(ADDR_POINTERS, data);
      if (data[22:16] != 7'(ordinal + 1) || 7'(data[6:0] - data[22:16]) != 7'd64)
        fail($sformatf("POINTERS 0x%08h during the replay of segment %0d, tail %0d and all 64 slots held expected",
                       data, ordinal + 1, ordinal + 1));
      ready_stall = 0;
      wait_segments(done + 3, 4000);
    end
  endtask

  // rst_smp_n around the transfer of a LAST word, with a DESC_LO read
  // before it and a DESC_HI read during and after it. The counters must
  // restart at zero, and N + 1 segments must each be sent once.
  task automatic smp_reset_around_last();
    real       offsets [5] = '{-3.0, -0.5, 0.5, 3.0, 8.5};
    real       edge_time;
    int        ordinal;
    int        slot;
    int        done;
    bit [31:0] low;
    foreach (offsets[i]) begin
      ordinal = stream_seg + 1;
      stall_at(ordinal, expected_words(ordinal) - 1, 6000);
      rd_wait(30);
      slot = segs[ordinal].index;
      read_value(ADDR_DESC + 12'(8 * slot), low);
      check_descriptor(segs[ordinal], low, {8'd0, 24'(segs[ordinal].stamp >> 8)}, "DESC_LO before rst_smp_n");
      @(posedge rd_clock);
      edge_time = $realtime;
      #0.5;
      ready_stall = 0;
      #(edge_time + rd_period + offsets[i] - $realtime);
      fork
        pulse_resets(1, 0, 0, RESET_MIN_NS);
        begin
          #(100.0);
          read_error(ADDR_DESC + 12'(8 * slot + 4));
        end
      join
      accesses_after_smp_release();
      read_check(ADDR_DESC + 12'(8 * slot + 4), 32'd0, '1);
      restart_smp();
      read_check(ADDR_POINTERS, 32'd0, '1);
      read_check(ADDR_STATUS, 32'd0, '1);

      load_light_settings();
      arm();
      trigger_mode = TRIGGER_ALWAYS;
      done = segments_done;
      wait_segments(done + 65, 8000);
    end
  endtask

  task automatic run_handover();
    longint last;
    int     done;
    bring_up();
    ready_mode = READY_HIGH;
    start_capture(4, 4, 200);
    trigger_mode = TRIGGER_ALWAYS;
    wait_segments(2, 2000);
    rd_reset_after_last();

    // Every slot now holds an older descriptor. With the readout caught up,
    // the sequencer waits on each close and must fetch the new descriptor.
    trigger_mode = TRIGGER_OFF;
    drain(20000);
    done = segments_done;
    arm();
    plan_triggers(8, 70, 90, last);
    wait_cycle(last + 40);
    wait_segments(done + 8, 3000);

    // rst_rd_n in each of the eight cycles of a word of a segment, with
    // capture writing every cycle
    trigger_mode   = TRIGGER_PERIODIC;
    trigger_period = 62;
    trigger_next   = cyc_now + 40;
    for (int offset = 0; offset < 8; offset++) begin
      wait_head0();
      smp_wait(20 + offset);
      #1;
      done = segments_done;
      pulse_resets(0, 0, 1, RESET_MIN_NS);
      wait_segments(done + 2, 3000);
    end

    trigger_mode = TRIGGER_ALWAYS;
    smp_reset_around_last();
    trigger_mode = TRIGGER_OFF;
    drain(20000);
  endtask

  // ----------------------------------------------------------
  // lost
  // ----------------------------------------------------------

  localparam bit [31:0] STATUS_BUT_UNREAD = 32'hc07f_ffff;

  // STATUS with every slot held and none open, unread aside
  task automatic check_held_status(input bit lost, input string where);
    bit [31:0] data;
    bit [31:0] expected;
    read_value(ADDR_STATUS, data);
    expected = status_word(model_arm, 0, lost, model_gaps, slots_of(model_k), 0);
    if ((data & STATUS_BUT_UNREAD) != expected)
      fail($sformatf("STATUS 0x%08h %s, 0x%08h expected outside bits [29:23]", data, where, expected));
  endtask

  // LOST, armed and the bits that read 0
  task automatic check_lost(input bit lost, input string where);
    bit [31:0] data;
    read_value(ADDR_STATUS, data);
    if (data[STATUS_LOST_BIT] != lost || data[0] != model_arm || data[7:3] != 0 || data[31:30] != 0)
      fail($sformatf("STATUS 0x%08h %s, LOST %0d and armed %0d expected", data, where, lost, model_arm));
  endtask

  task automatic rearm(input string where);
    disarm();
    arm();
    check_held_status(0, where);
  endtask

  // Lets the host take the LAST word of segment ordinal, which the readout
  // holds, and holds the next segment's LAST word. free_cyc is the first
  // beat after the transfer, from which the slot may be freed.
  task automatic release_last(output int ordinal, output longint free_cyc);
    int done;
    int waited;
    waited = 0;
    while (!ready_stall || rd_valid !== 1'b1) begin
      @(posedge rd_clock);
      waited++;
      if (waited > 4000) begin
        fail("readout never held a LAST word");
        break;
      end
    end
    rd_wait(4);
    ordinal = stream_seg;
    done    = segments_done;
    @(posedge rd_clock);
    #0.5;
    stall_seg   = ordinal + 1;
    stall_pos   = expected_words(ordinal + 1) - 1;
    stall_armed = 1;
    ready_stall = 0;
    wait (segments_done != done);
    free_cyc = segs[ordinal].free_cyc;
  endtask

  // A trigger on an even beat near the free of a slot, with every other slot
  // held, and the new slot's own trigger later. The descriptor shows which
  // trigger the slot took and, with P = S, its pair 0. LOST must be set
  // exactly when the first trigger came before pair 0. With a take on an
  // odd beat, pair 0 - 2 is the beat of the cycle in which the slot is freed.
  task automatic lost_at_free(input int offset, output longint free_cyc, output longint lost_cycle,
                              output longint pair0);
    longint    own_cycle;
    longint    taken;
    longint    stamp;
    int        ordinal;
    int        slot;
    int        pairs;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] data;
    pairs = 1 << (model_k - 1);
    pair0 = -1;
    release_last(ordinal, free_cyc);
    slot       = segs[ordinal].index;
    lost_cycle = align_up(free_cyc + longint'(offset));
    own_cycle  = align_up(free_cyc + FREE_MARGIN + 8);
    trigger_at[lost_cycle] = 1;
    trigger_at[own_cycle]  = 1;
    wait_cycle(own_cycle + 2 * longint'(pairs) + 20);

    read_value(ADDR_DESC + 12'(8 * slot), low);
    read_value(ADDR_DESC + 12'(8 * slot + 4), high);
    stamp = longint'({high, low[31:24]});
    taken = -1;
    if (stamp == lost_cycle - epoch_of(lost_cycle))
      taken = lost_cycle;
    if (stamp == own_cycle - epoch_of(own_cycle))
      taken = own_cycle;
    pair0 = taken - 2 * longint'((int'(low[11:0]) - (slot << model_k)) / 2);
    if (taken < 0 || pair0 <= free_cyc || pair0 > free_cyc + FREE_MARGIN + 2) begin
      pair0 = -1;
      fail($sformatf("slot %0d freed at cycle %0d has descriptor 0x%08h%08h, trigger %0d or %0d expected",
                     slot, free_cyc, high, low, lost_cycle - epoch_of(lost_cycle), own_cycle - epoch_of(own_cycle)));
      return;
    end
    if ((taken == lost_cycle) != (lost_cycle >= pair0))
      fail($sformatf("slot %0d with pair 0 at cycle %0d took the trigger of cycle %0d", slot, pair0, taken));
    read_value(ADDR_STATUS, data);
    note($sformatf("trigger at beat %0d from pair 0 of slot %0d, %0d clk_smp edges after the LAST word: LOST %0d",
                   lost_cycle - pair0, slot, lost_cycle - free_cyc + 1, data[STATUS_LOST_BIT]));
    if (data[STATUS_LOST_BIT] != (lost_cycle < pair0))
      fail($sformatf("STATUS 0x%08h after a trigger %0d beats before pair 0 of the freed slot, LOST %0d expected",
                     data, pair0 - lost_cycle, lost_cycle < pair0));
  endtask

  // The slot that fills the memory closes on the odd beat of its last pair.
  // A trigger there is the open slot's, and one on the next beat is lost.
  // Every beat in between carries a trigger as well.
  task automatic lost_at_close(input bit after);
    int     ordinal;
    longint free_cyc;
    longint own_cycle;
    longint closing;
    release_last(ordinal, free_cyc);
    own_cycle = align_up(free_cyc + FREE_MARGIN + 8);
    closing   = own_cycle + 2 * longint'(model_post) - 1;
    for (longint cycle = own_cycle; cycle <= closing; cycle++)
      trigger_at[cycle] = 1;
    if (after)
      trigger_at[closing + 1] = 1;
    wait_cycle(closing + 20);
    check_held_status(after, after ? "after a trigger on the beat after the last close"
                                   : "after triggers up to the closing beat");
  endtask

  task automatic run_lost();
    bit [31:0] data;
    bit        err;
    bit        seen_okay;
    longint    cycle;
    longint    free_cyc;
    longint    lost_cycle;
    longint    pair0;
    longint    last;
    int        boundary;
    int        spacing;
    ahb_req_t  req;
    bring_up();
    smoke_steps();

    // slots free: a trigger on every beat, read at full rate
    ready_mode = READY_HIGH;
    start_capture(6, 32, 200);
    trigger_mode = TRIGGER_ALWAYS;
    wait_segments(segments_done + 8, 6000);
    check_lost(0, "with a trigger on every beat and slots free");

    // readout held, so every slot fills and the triggers after that are
    // lost; LOST never shows beside an open or a free slot in one read
    stall_at(stream_seg + 1, expected_words(stream_seg + 1) - 1, 4000);
    do begin
      smp_wait(20);
      read_value(ADDR_STATUS, data);
      if (data[STATUS_LOST_BIT] && (data[22:16] != 7'd64 || data[1]))
        fail($sformatf("STATUS 0x%08h shows LOST with a slot open or free", data));
    end while (data[22:16] != 7'd64 && cyc_now < 60000);
    smp_wait(100);
    trigger_mode = TRIGGER_OFF;
    check_held_status(1, "with a trigger on every beat and every slot held");

    // writing 1 or 0 to an armed CTRL keeps it, arming again clears it
    write_ok(ADDR_CTRL, 32'd1);
    check_held_status(1, "after 1 was written to CTRL.ARM while it was 1");
    disarm();
    check_held_status(1, "after CTRL.ARM was cleared");
    arm();
    check_held_status(0, "after capture was armed again");

    // disarmed, a trigger on every beat
    disarm();
    trigger_mode = TRIGGER_ALWAYS;
    smp_wait(300);
    trigger_mode = TRIGGER_OFF;
    smp_wait(4);
    check_held_status(0, "after triggers while disarmed");

    // armed, beats dropped in one band, the other or both, no trigger
    arm();
    cycle = cyc_now + 4;
    for (int i = 0; i < 60; i++) begin
      plan_gap(cycle + longint'(3 * i), i % 3 != 1, i % 3 != 0);
    end
    wait_cycle(cycle + 200);
    check_held_status(0, "after dropped beats without a trigger");

    // one trigger on a beat that is part of a gap, then one on a whole beat
    cycle = cyc_now + 10;
    plan_gap(cycle, 1, 1);
    trigger_at[cycle] = 1;
    wait_cycle(cycle + 10);
    check_held_status(1, "after one trigger on a gap beat");
    rearm("after capture was armed again");
    cycle = cyc_now + 10;
    trigger_at[cycle] = 1;
    wait_cycle(cycle + 10);
    check_held_status(1, "after one trigger on a whole beat");

    // a trigger swept across the free of a slot, first in steps of two
    // beats, then aimed at the beat before the last pair 0
    boundary = 0;
    spacing  = 8;
    for (int trial = 0; trial < 16; trial++) begin
      rearm("before a trigger at the free of a slot");
      lost_at_free(trial < 10 ? 2 * trial + 1 : spacing - 2, free_cyc, lost_cycle, pair0);
      if (pair0 >= 0) begin
        spacing = int'(pair0 - free_cyc);
        if (pair0 - lost_cycle == 2)
          boundary++;
      end
    end
    note($sformatf("%0d triggers fell two beats before pair 0 of the freed slot", boundary));
    if (boundary < 4)
      fail($sformatf("only %0d triggers of the sweep fell two beats before pair 0", boundary));

    // the close that fills the memory
    rearm("before triggers up to the last close");
    lost_at_close(0);
    lost_at_close(1);

    // hresetn alone keeps it; a STATUS read in the slave's first cycle
    req            = make_req(0, ADDR_STATUS, 0, RESP_OKAY);
    req.check_data = 1;
    req.data       = status_word(1, 0, 1, model_gaps, 64, 0);
    req.mask       = STATUS_BUT_UNREAD;
    pulse_hresetn_first(RESET_MIN_NS, req);
    check_held_status(1, "after hresetn");

    // rst_rd_n alone keeps it; reads while it is held and at its release
    fork
      pulse_resets(0, 0, 1, RESET_MIN_NS);
      begin
        #(100.0);
        check_lost(1, "while rst_rd_n is held");
        wait (rst_rd_n === 1'b1);
        check_lost(1, "in the first cycles after rst_rd_n");
      end
    join
    wait_segments(segments_done + 2, 4000);
    check_lost(1, "after the replay that followed rst_rd_n");

    // rst_smp_n clears it; reads from before the release until one is OKAY
    seen_okay = 0;
    fork
      pulse_resets(1, 0, 0, RESET_MIN_NS);
      begin
        #(RESET_MIN_NS - 60.0);
        for (int i = 0; i < 16; i++) begin
          reg_read(ADDR_STATUS, RESP_ANY, data, err);
          if (err && seen_okay)
            fail("ERROR response to a STATUS read after an OKAY once rst_smp_n was released");
          if (!err && data != 32'd0)
            fail($sformatf("STATUS reads 0x%08h after rst_smp_n, 0 expected", data));
          seen_okay |= !err;
        end
      end
    join
    if (!seen_okay)
      fail("no OKAY response to 16 STATUS reads across the release of rst_smp_n");
    restart_smp();
    check_reset_values();

    // capture again from the reset state
    start_capture(5, 6, 200);
    plan_triggers(3, 0, 20, last);
    wait_cycle(last + 40);
    wait_segments(segments_done + 3, 3000);
    drain(4000);
  endtask

  // ----------------------------------------------------------
  // Dispatch
  // ----------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "smoke":        run_smoke();
      "workload":     run_workload();
      "idle":         run_idle();
      "boundaries":   run_boundaries();
      "gaps":         run_gaps();
      "sync_in_slot": run_sync_in_slot();
      "full":         run_full();
      "config":       run_config();
      "apply":        run_apply();
      "ready":        run_ready();
      "reset_alone":  run_reset_alone();
      "reset_sweep":  run_reset_sweep();
      "handover":     run_handover();
      "lost":         run_lost();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
