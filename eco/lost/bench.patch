diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -39,7 +39,6 @@
     "timescale": "1ns/1ps",
     "seconds": 20,
     "plusargs": [
-      "+test=smoke",
       "+test=workload",
       "+test=idle",
       "+test=boundaries",
@@ -50,7 +49,8 @@
       "+test=ready",
       "+test=reset_alone",
       "+test=reset_sweep",
-      "+test=handover"
+      "+test=handover",
+      "+test=lost"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/alehoof_model.py b/model/alehoof_model.py
--- a/model/alehoof_model.py
+++ b/model/alehoof_model.py
@@ -113,11 +113,13 @@
 # ------------------------------------------------------------
 
 def capture(settings, records):
-    """Returns the closed segments in closing order and the gap count."""
+    """Returns the closed segments in closing order, the gap count and
+    STATUS.LOST."""
     slot_pairs = settings.pairs
     post = settings.post
     segments = []
     gaps = 0
+    lost = 0
 
     slot = 0
     slot_open = True
@@ -138,6 +140,10 @@
         gaps = min(gaps + 1, 255)
 
     for record in records:
+        # No slot is open and none is free, whatever the valids
+        if record.trigger and not slot_open and len(segments) >= settings.slots:
+            lost = 1
+
         # A resync restarts an open slot like a gap, because the stored
         # beats must be consecutive in timestamp.
         if record.sync:
@@ -207,7 +213,7 @@
         trigger_count = None
         history.clear()
 
-    return segments, gaps
+    return segments, gaps, lost
 
 
 # ------------------------------------------------------------
@@ -279,11 +285,12 @@
 
 
 def run(settings, records):
-    """Returns the readout words, the segments and the gap count."""
+    """Returns the readout words, the segments, the gap count and
+    STATUS.LOST."""
     settings.check()
-    segments, gaps = capture(settings, records)
+    segments, gaps, lost = capture(settings, records)
     words = [word for segment in segments for word in segment_words(settings, segment)]
-    return words, segments, gaps
+    return words, segments, gaps, lost
 
 
 def register_writes(settings):
@@ -370,7 +377,7 @@
 
     settings, records = read_case(arguments.case)
     try:
-        words, segments, gaps = run(settings, records)
+        words, segments, gaps, lost = run(settings, records)
     except ValueError as error:
         raise SystemExit(f"{arguments.case}: {error}")
 
@@ -380,6 +387,7 @@
         for segment in segments:
             print(f"# descriptor {segment.slot:2d} {segment.descriptor:016x}")
         print(f"# gaps {gaps}")
+        print(f"# lost {lost}")
     for word in words:
         print(f"{word:08x}")
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -70,7 +70,7 @@
 
         # Value 64 at sample 0 of timestamp 7, input sample 28 of the segment
         records[7] = Record(1, 0x40, 1, 0)
-        words, segments, gaps = model.run(settings(coef_lo=coefs), single_segment(records))
+        words, segments, gaps, _ = model.run(settings(coef_lo=coefs), single_segment(records))
 
         # The sync in record 0 restarts the open slot, which counts as a gap
         self.assertEqual(gaps, 1)
@@ -91,7 +91,7 @@
         coefs = [10 * (i + 1) for i in range(24)]
         records = beats(16)
         records[7] = Record(1, 0x40, 1, 0)
-        words, _, _ = model.run(settings(taps=12, coef_lo=coefs), single_segment(records))
+        words, _, _, _ = model.run(settings(taps=12, coef_lo=coefs), single_segment(records))
 
         # Two warm-up words: output 2 * (28 - 16) = 24 carries h[0]
         self.assertEqual(len(words), 2 + 48)
@@ -103,7 +103,7 @@
         coefs = [16, 15, -16, -17] + [0] * 12
         records = beats(16)
         records[7] = Record(1, 0x01, 1, 0)
-        words, _, _ = model.run(settings(coef_lo=coefs), single_segment(records))
+        words, _, _, _ = model.run(settings(coef_lo=coefs), single_segment(records))
 
         # (16 + 16) >> 5 = 1, (15 + 16) >> 5 = 0, (-16 + 16) >> 5 = 0, (-17 + 16) >> 5 = -1
         self.assertEqual(outputs_of(words[2:])[40:44], [1, 0, 0, -1])
@@ -112,14 +112,14 @@
         coefs = [511] * 16
         for value, word in ((127, 0x807FF7FF), (-128, 0x80800800)):
             records = single_segment(beats(16, lo=dc(value)))
-            words, _, _ = model.run(settings(coef_lo=coefs), records)
+            words, _, _, _ = model.run(settings(coef_lo=coefs), records)
             self.assertEqual(set(words[2:-1]), {word})
 
     def test_dc_nco_zero(self):
         # y_hi = 20000 and -10000, C[0] = 511: m = 19960 and -9981, out = 624 and -312
         coefs = [200, -100] + [0] * 14
         records = single_segment(beats(16, hi=dc(100)))
-        words, _, _ = model.run(settings(coef_hi=coefs, lo_freq=0), records)
+        words, _, _, _ = model.run(settings(coef_hi=coefs, lo_freq=0), records)
         self.assertEqual(set(words[2:-1]), {0x80EC8270})
         self.assertEqual(words[-1], 0xC0EC8270)
 
@@ -128,7 +128,7 @@
         # odd ones, so m = 9980 and out = 312 on odd outputs
         coefs = [200, -100] + [0] * 14
         records = single_segment(beats(16, hi=dc(100)))
-        words, _, _ = model.run(settings(coef_hi=coefs, lo_freq=1 << 31), records)
+        words, _, _, _ = model.run(settings(coef_hi=coefs, lo_freq=1 << 31), records)
         self.assertEqual(set(words[2:-1]), {0x80138270})
 
     def test_cosine_table(self):
@@ -152,7 +152,7 @@
         records[9].trigger = 1
         records[10].trigger = 1
         records[26].trigger = 1
-        words, segments, gaps = model.run(base, records)
+        words, segments, gaps, _ = model.run(base, records)
 
         self.assertEqual(gaps, 1)
         self.assertEqual(len(segments), 2)
@@ -183,7 +183,7 @@
         records[14].trigger = 1
         records[20].trigger = 1
         records[22].trigger = 1
-        words, segments, gaps = model.run(settings(), records)
+        words, segments, gaps, _ = model.run(settings(), records)
 
         # The gap at timestamp 12 restarts the fill, so pair 14 is pair 1
         # and pair 20 pair 4, both too early, and pair 22 (the fifth) triggers.
@@ -197,7 +197,7 @@
         records = single_segment(beats(40))
         records[5].sync = 1
         records[13].trigger = 1
-        _, segments, gaps = model.run(settings(), records)
+        _, segments, gaps, _ = model.run(settings(), records)
 
         # The sync at record 5 restarts the fill, so record 13 is timestamp 8
         self.assertEqual(gaps, 2)
@@ -208,7 +208,7 @@
         records[0].sync = 1
         records[12].trigger = 1
         records[40].trigger = 1
-        words, segments, _ = model.run(settings(post=2), records)
+        words, segments, _, _ = model.run(settings(post=2), records)
 
         # S - P = 6: pair 6 triggers (t = 6), start pair (6 + 2) mod 8 = 0;
         # slot 1 opens at pair 8, trigger at pair 20 is its 13th pair (t = 4)
@@ -222,7 +222,7 @@
         # With one pair skipped after the close, slot 1 opens at pair 9, so
         # pair 20 is its 12th (t = 3) and the start moves to pair 5
         with patched("PAIRS_SKIPPED_AFTER_CLOSE", 1):
-            skipped_words, skipped, _ = model.run(settings(post=2), records)
+            skipped_words, skipped, _, _ = model.run(settings(post=2), records)
         self.assertEqual(skipped[1].start, 16 + 2 * 5)
         self.assertEqual(skipped[1].first, 40 - 12)
         self.assertEqual(skipped_words, words)
@@ -232,12 +232,43 @@
         records[0].sync = 1
         for stamp in range(2100, len(records), 2100):
             records[stamp].trigger = 1
-        _, segments, _ = model.run(settings(slot_log2=11, post=1), records)
+        _, segments, _, _ = model.run(settings(slot_log2=11, post=1), records)
 
         # Two slots of 1024 pairs, and no slot is freed
         self.assertEqual([segment.slot for segment in segments], [0, 1])
         self.assertEqual([segment.start for segment in segments], [54, 2100])
 
+    def test_lost_trigger(self):
+        # k = 11, P = 1: the triggers at 2100 and 4200 close both slots, on
+        # the odd beats 2101 and 4201, and no slot is freed
+        def memory_full(extra):
+            records = beats(4400)
+            records[0].sync = 1
+            for index in (2100, 4200) + extra:
+                records[index].trigger = 1
+            return records
+
+        cases = [
+            ((), 0),
+            ((2101,), 0),
+            ((4201,), 0),
+            ((4202,), 1),
+            ((4203,), 1),
+        ]
+        for extra, lost in cases:
+            with self.subTest(triggers=extra):
+                _, segments, _, result = model.run(settings(slot_log2=11, post=1), memory_full(extra))
+                self.assertEqual([segment.start for segment in segments], [54, 2100])
+                self.assertEqual(result, lost)
+
+        # A trigger on a beat without its valids counts too, and the dropped
+        # beat is no gap
+        records = memory_full((4210,))
+        records[4210] = Record(0, 0, 0, 0, trigger=1)
+        _, _, gaps, result = model.run(settings(slot_log2=11, post=1), records)
+        self.assertEqual(result, 1)
+        self.assertEqual(gaps, 1)
+
     def test_checks_bite(self):
         wrong_models = [
             ("ROUND_OFFSET", 15, self.test_rounding),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -69,6 +69,14 @@
 ``adc_sync`` on it counts as a gap. The count is checked after each case
 and then follows the design, so a miss is reported once.
 
+``STATUS.LOST`` is predicted at each drain, when every segment that closed is
+known. It reflects the triggers since the latest write that armed capture.
+A trigger sets it for certain when capture was surely armed and every slot
+surely held a closed segment, that is after the closing beat of each and no
+later than the beat that follows the host's transfer of its LAST word. When
+the trigger falls in the window of the arm write, or in the 16 cycles after
+such a transfer in which the slot may be freed, the bit is not compared.
+
 A settings set is recorded at every APPLY write. Each segment must match one
 set in full, never an older set than the previous segment, and at least the
 set applied last while the readout was idle.
@@ -150,11 +158,24 @@
                 ``rst_rd_n`` in each cycle of a word with capture writing,
                 ``rst_smp_n`` around a LAST transfer with a ``DESC_LO`` and
                 ``DESC_HI`` pair across it and N + 1 segments after it
+lost            the smoke cases, then ``STATUS.LOST`` at k = 6 and P = S:
+                clear with a trigger on every beat and slots free, set once
+                every slot is held; kept by writing 1 or 0 to an armed
+                ``CTRL`` and cleared by arming again; not set by triggers
+                while disarmed or by dropped beats without a trigger; set by
+                one trigger on a gap beat and by one on a whole beat; a
+                trigger at 16 points around the free of a slot; triggers up
+                to the closing beat of the slot that fills the memory, and on
+                the beat after it; kept through ``hresetn`` (read in the
+                slave's first cycle) and ``rst_rd_n`` (read while it is held
+                and at its release), cleared by ``rst_smp_n`` (reads across
+                its release)
 =============== ===========================================================
 
-The run ``sync_in_slot`` holds the ``adc_sync`` cases alone, and the gaps
-run repeats them, because the sign-off bench check accepts at most twelve
-runs. They use k = 5 and P = 6 with the slot full before each case. The
+The sign-off bench check accepts at most twelve runs, so two runs are not
+listed in design.json. The lost run begins with the cases of ``smoke``. The
+run ``sync_in_slot`` holds the ``adc_sync`` cases alone, and the gaps run
+repeats them. They use k = 5 and P = 6 with the slot full before each case. The
 cases are listed below, each with the ``STATUS.GAPS`` step that it expects.
 
 ====== ========== ============================================================
@@ -355,6 +376,30 @@
 ``clk_rd``, the read side never empties, and the idle run fails because no
 port latency can be fitted.
 
+The ``STATUS.LOST`` checks were run against seven changes of the flag's
+logic, each in a scratch copy, with the bench unchanged. Every one fails the
+lost run, as listed below with the first error of each failing run.
+
+=================== ============================ ===============================
+Change              Failing runs                 First error of the lost run
+=================== ============================ ===============================
+no ``~slot_avail``  lost, reset_sweep            LOST with slots free and a
+                                                 trigger on every beat
+no ``cfg_arm``      lost                         LOST after triggers while
+                                                 disarmed
+no ``~slot_open``   lost, idle                   LOST beside an open slot in
+                                                 one read
+both valids needed  lost                         no LOST after one trigger on a
+                                                 gap beat
+cleared by every    lost, full, apply, handover  LOST cleared by writing 1 to
+``CTRL`` write                                   an armed ``CTRL``
+cleared by writing  lost, full, apply, handover  LOST cleared by disarming
+0 to ``CTRL``
+reset value 1       lost, smoke, config,         STATUS 0x00000004 after reset
+                    reset_alone, reset_sweep,
+                    handover
+=================== ============================ ===============================
+
 7 Known mutant survivors
 ========================
 
@@ -404,3 +449,17 @@
 because the specification leaves it open. No ``adc_sync`` is driven inside
 the take window after an arm write or a freed slot, or while every slot is
 occupied.
+
+The cycle in which a slot is freed follows the host's transfer of a LAST
+word through a synchroniser, so the lost run finds it afterwards. With
+P = S the start word of the slot's next segment gives its pair 0, which
+begins on the beat of the take or on the one after it. LOST must be set
+exactly when the trigger came before pair 0, and the trigger is placed on
+an even beat, so that this holds for either beat. The beat of the cycle in
+which the slot is freed, two beats before pair 0, is hit only when the take
+falls on an odd beat, which is not seen at the ports. The last six points
+are therefore aimed two beats before pair 0, and at least four must land
+there. No trigger is driven while the write that clears LOST crosses the
+bridge. A STATUS read after ``rst_smp_n`` or ``rst_rd_n`` reaches
+``clk_smp`` through the bridge, so the first cycle after either reset is
+read as the first access that the slave serves after the release.
diff -ruN a/tb/acq_model_pkg.sv b/tb/acq_model_pkg.sv
--- a/tb/acq_model_pkg.sv
+++ b/tb/acq_model_pkg.sv
@@ -82,6 +82,24 @@
   endfunction
 
   // ----------------------------------------------------------
+  // STATUS register
+  // ----------------------------------------------------------
+
+  localparam int STATUS_LOST_BIT = 2;
+
+  function automatic bit [31:0] status_word(bit armed, bit busy, bit lost, int gaps, int occupied, int unread);
+    bit [31:0] word;
+    word        = '0;
+    word[0]     = armed;
+    word[1]     = busy;
+    word[2]     = lost;
+    word[15:8]  = 8'(gaps);
+    word[22:16] = 7'(occupied);
+    word[29:23] = 7'(unread);
+    return word;
+  endfunction
+
+  // ----------------------------------------------------------
   // Recombination of one segment
   // ----------------------------------------------------------
 
diff -ruN a/tb/alehoof_acq_runs.svh b/tb/alehoof_acq_runs.svh
--- a/tb/alehoof_acq_runs.svh
+++ b/tb/alehoof_acq_runs.svh
@@ -177,10 +177,9 @@
   // smoke
   // ----------------------------------------------------------
 
-  task automatic run_smoke();
+  task automatic smoke_steps();
     ahb_req_t req;
     longint   last;
-    bring_up();
     check_reset_values();
 
     req = make_req(0, ADDR_CTRL, 0, RESP_OKAY);
@@ -198,6 +197,11 @@
     read_check(ADDR_POINTERS, {9'd0, 7'd5, 1'b0, 7'd5, 1'b0, 7'd5}, '1);
   endtask
 
+  task automatic run_smoke();
+    bring_up();
+    smoke_steps();
+  endtask
+
   // ----------------------------------------------------------
   // workload
   // ----------------------------------------------------------
@@ -1346,6 +1350,279 @@
   endtask
 
   // ----------------------------------------------------------
+  // lost
+  // ----------------------------------------------------------
+
+  localparam bit [31:0] STATUS_BUT_UNREAD = 32'hc07f_ffff;
+
+  // STATUS with every slot held and none open, unread aside
+  task automatic check_held_status(input bit lost, input string where);
+    bit [31:0] data;
+    bit [31:0] expected;
+    read_value(ADDR_STATUS, data);
+    expected = status_word(model_arm, 0, lost, model_gaps, slots_of(model_k), 0);
+    if ((data & STATUS_BUT_UNREAD) != expected)
+      fail($sformatf("STATUS 0x%08h %s, 0x%08h expected outside bits [29:23]", data, where, expected));
+  endtask
+
+  // LOST, armed and the bits that read 0
+  task automatic check_lost(input bit lost, input string where);
+    bit [31:0] data;
+    read_value(ADDR_STATUS, data);
+    if (data[STATUS_LOST_BIT] != lost || data[0] != model_arm || data[7:3] != 0 || data[31:30] != 0)
+      fail($sformatf("STATUS 0x%08h %s, LOST %0d and armed %0d expected", data, where, lost, model_arm));
+  endtask
+
+  task automatic rearm(input string where);
+    disarm();
+    arm();
+    check_held_status(0, where);
+  endtask
+
+  // Lets the host take the LAST word of segment ordinal, which the readout
+  // holds, and holds the next segment's LAST word. free_cyc is the first
+  // beat after the transfer, from which the slot may be freed.
+  task automatic release_last(output int ordinal, output longint free_cyc);
+    int done;
+    int waited;
+    waited = 0;
+    while (!ready_stall || rd_valid !== 1'b1) begin
+      @(posedge rd_clock);
+      waited++;
+      if (waited > 4000) begin
+        fail("readout never held a LAST word");
+        break;
+      end
+    end
+    rd_wait(4);
+    ordinal = stream_seg;
+    done    = segments_done;
+    @(posedge rd_clock);
+    #0.5;
+    stall_seg   = ordinal + 1;
+    stall_pos   = expected_words(ordinal + 1) - 1;
+    stall_armed = 1;
+    ready_stall = 0;
+    wait (segments_done != done);
+    free_cyc = segs[ordinal].free_cyc;
+  endtask
+
+  // A trigger on an even beat near the free of a slot, with every other slot
+  // held, and the new slot's own trigger later. The descriptor shows which
+  // trigger the slot took and, with P = S, its pair 0. LOST must be set
+  // exactly when the first trigger came before pair 0. With a take on an
+  // odd beat, pair 0 - 2 is the beat of the cycle in which the slot is freed.
+  task automatic lost_at_free(input int offset, output longint free_cyc, output longint lost_cycle,
+                              output longint pair0);
+    longint    own_cycle;
+    longint    taken;
+    longint    stamp;
+    int        ordinal;
+    int        slot;
+    int        pairs;
+    bit [31:0] low;
+    bit [31:0] high;
+    bit [31:0] data;
+    pairs = 1 << (model_k - 1);
+    pair0 = -1;
+    release_last(ordinal, free_cyc);
+    slot       = segs[ordinal].index;
+    lost_cycle = align_up(free_cyc + longint'(offset));
+    own_cycle  = align_up(free_cyc + FREE_MARGIN + 8);
+    trigger_at[lost_cycle] = 1;
+    trigger_at[own_cycle]  = 1;
+    wait_cycle(own_cycle + 2 * longint'(pairs) + 20);
+
+    read_value(ADDR_DESC + 12'(8 * slot), low);
+    read_value(ADDR_DESC + 12'(8 * slot + 4), high);
+    stamp = longint'({high, low[31:24]});
+    taken = -1;
+    if (stamp == lost_cycle - epoch_of(lost_cycle))
+      taken = lost_cycle;
+    if (stamp == own_cycle - epoch_of(own_cycle))
+      taken = own_cycle;
+    pair0 = taken - 2 * longint'((int'(low[11:0]) - (slot << model_k)) / 2);
+    if (taken < 0 || pair0 <= free_cyc || pair0 > free_cyc + FREE_MARGIN + 2) begin
+      pair0 = -1;
+      fail($sformatf("slot %0d freed at cycle %0d has descriptor 0x%08h%08h, trigger %0d or %0d expected",
+                     slot, free_cyc, high, low, lost_cycle - epoch_of(lost_cycle), own_cycle - epoch_of(own_cycle)));
+      return;
+    end
+    if ((taken == lost_cycle) != (lost_cycle >= pair0))
+      fail($sformatf("slot %0d with pair 0 at cycle %0d took the trigger of cycle %0d", slot, pair0, taken));
+    read_value(ADDR_STATUS, data);
+    note($sformatf("trigger at beat %0d from pair 0 of slot %0d, %0d clk_smp edges after the LAST word: LOST %0d",
+                   lost_cycle - pair0, slot, lost_cycle - free_cyc + 1, data[STATUS_LOST_BIT]));
+    if (data[STATUS_LOST_BIT] != (lost_cycle < pair0))
+      fail($sformatf("STATUS 0x%08h after a trigger %0d beats before pair 0 of the freed slot, LOST %0d expected",
+                     data, pair0 - lost_cycle, lost_cycle < pair0));
+  endtask
+
+  // The slot that fills the memory closes on the odd beat of its last pair.
+  // A trigger there is the open slot's, and one on the next beat is lost.
+  // Every beat in between carries a trigger as well.
+  task automatic lost_at_close(input bit after);
+    int     ordinal;
+    longint free_cyc;
+    longint own_cycle;
+    longint closing;
+    release_last(ordinal, free_cyc);
+    own_cycle = align_up(free_cyc + FREE_MARGIN + 8);
+    closing   = own_cycle + 2 * longint'(model_post) - 1;
+    for (longint cycle = own_cycle; cycle <= closing; cycle++)
+      trigger_at[cycle] = 1;
+    if (after)
+      trigger_at[closing + 1] = 1;
+    wait_cycle(closing + 20);
+    check_held_status(after, after ? "after a trigger on the beat after the last close"
+                                   : "after triggers up to the closing beat");
+  endtask
+
+  task automatic run_lost();
+    bit [31:0] data;
+    bit        err;
+    bit        seen_okay;
+    longint    cycle;
+    longint    free_cyc;
+    longint    lost_cycle;
+    longint    pair0;
+    longint    last;
+    int        boundary;
+    int        spacing;
+    ahb_req_t  req;
+    bring_up();
+    smoke_steps();
+
+    // slots free: a trigger on every beat, read at full rate
+    ready_mode = READY_HIGH;
+    start_capture(6, 32, 200);
+    trigger_mode = TRIGGER_ALWAYS;
+    wait_segments(segments_done + 8, 6000);
+    check_lost(0, "with a trigger on every beat and slots free");
+
+    // readout held, so every slot fills and the triggers after that are
+    // lost; LOST never shows beside an open or a free slot in one read
+    stall_at(stream_seg + 1, expected_words(stream_seg + 1) - 1, 4000);
+    do begin
+      smp_wait(20);
+      read_value(ADDR_STATUS, data);
+      if (data[STATUS_LOST_BIT] && (data[22:16] != 7'd64 || data[1]))
+        fail($sformatf("STATUS 0x%08h shows LOST with a slot open or free", data));
+    end while (data[22:16] != 7'd64 && cyc_now < 60000);
+    smp_wait(100);
+    trigger_mode = TRIGGER_OFF;
+    check_held_status(1, "with a trigger on every beat and every slot held");
+
+    // writing 1 or 0 to an armed CTRL keeps it, arming again clears it
+    write_ok(ADDR_CTRL, 32'd1);
+    check_held_status(1, "after 1 was written to CTRL.ARM while it was 1");
+    disarm();
+    check_held_status(1, "after CTRL.ARM was cleared");
+    arm();
+    check_held_status(0, "after capture was armed again");
+
+    // disarmed, a trigger on every beat
+    disarm();
+    trigger_mode = TRIGGER_ALWAYS;
+    smp_wait(300);
+    trigger_mode = TRIGGER_OFF;
+    smp_wait(4);
+    check_held_status(0, "after triggers while disarmed");
+
+    // armed, beats dropped in one band, the other or both, no trigger
+    arm();
+    cycle = cyc_now + 4;
+    for (int i = 0; i < 60; i++) begin
+      plan_gap(cycle + longint'(3 * i), i % 3 != 1, i % 3 != 0);
+    end
+    wait_cycle(cycle + 200);
+    check_held_status(0, "after dropped beats without a trigger");
+
+    // one trigger on a beat that is part of a gap, then one on a whole beat
+    cycle = cyc_now + 10;
+    plan_gap(cycle, 1, 1);
+    trigger_at[cycle] = 1;
+    wait_cycle(cycle + 10);
+    check_held_status(1, "after one trigger on a gap beat");
+    rearm("after capture was armed again");
+    cycle = cyc_now + 10;
+    trigger_at[cycle] = 1;
+    wait_cycle(cycle + 10);
+    check_held_status(1, "after one trigger on a whole beat");
+
+    // a trigger swept across the free of a slot, first in steps of two
+    // beats, then aimed at the beat before the last pair 0
+    boundary = 0;
+    spacing  = 8;
+    for (int trial = 0; trial < 16; trial++) begin
+      rearm("before a trigger at the free of a slot");
+      lost_at_free(trial < 10 ? 2 * trial + 1 : spacing - 2, free_cyc, lost_cycle, pair0);
+      if (pair0 >= 0) begin
+        spacing = int'(pair0 - free_cyc);
+        if (pair0 - lost_cycle == 2)
+          boundary++;
+      end
+    end
+    note($sformatf("%0d triggers fell two beats before pair 0 of the freed slot", boundary));
+    if (boundary < 4)
+      fail($sformatf("only %0d triggers of the sweep fell two beats before pair 0", boundary));
+
+    // the close that fills the memory
+    rearm("before triggers up to the last close");
+    lost_at_close(0);
+    lost_at_close(1);
+
+    // hresetn alone keeps it; a STATUS read in the slave's first cycle
+    req            = make_req(0, ADDR_STATUS, 0, RESP_OKAY);
+    req.check_data = 1;
+    req.data       = status_word(1, 0, 1, model_gaps, 64, 0);
+    req.mask       = STATUS_BUT_UNREAD;
+    pulse_hresetn_first(RESET_MIN_NS, req);
+    check_held_status(1, "after hresetn");
+
+    // rst_rd_n alone keeps it; reads while it is held and at its release
+    fork
+      pulse_resets(0, 0, 1, RESET_MIN_NS);
+      begin
+        #(100.0);
+        check_lost(1, "while rst_rd_n is held");
+        wait (rst_rd_n === 1'b1);
+        check_lost(1, "in the first cycles after rst_rd_n");
+      end
+    join
+    wait_segments(segments_done + 2, 4000);
+    check_lost(1, "after the replay that followed rst_rd_n");
+
+    // rst_smp_n clears it; reads from before the release until one is OKAY
+    seen_okay = 0;
+    fork
+      pulse_resets(1, 0, 0, RESET_MIN_NS);
+      begin
+        #(RESET_MIN_NS - 60.0);
+        for (int i = 0; i < 16; i++) begin
+          reg_read(ADDR_STATUS, RESP_ANY, data, err);
+          if (err && seen_okay)
+            fail("ERROR response to a STATUS read after an OKAY once rst_smp_n was released");
+          if (!err && data != 32'd0)
+            fail($sformatf("STATUS reads 0x%08h after rst_smp_n, 0 expected", data));
+          seen_okay |= !err;
+        end
+      end
+    join
+    if (!seen_okay)
+      fail("no OKAY response to 16 STATUS reads across the release of rst_smp_n");
+    restart_smp();
+    check_reset_values();
+
+    // capture again from the reset state
+    start_capture(5, 6, 200);
+    plan_triggers(3, 0, 20, last);
+    wait_cycle(last + 40);
+    wait_segments(segments_done + 3, 3000);
+    drain(4000);
+  endtask
+
+  // ----------------------------------------------------------
   // Dispatch
   // ----------------------------------------------------------
 
@@ -1364,6 +1641,7 @@
       "reset_alone":  run_reset_alone();
       "reset_sweep":  run_reset_sweep();
       "handover":     run_handover();
+      "lost":         run_lost();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
diff -ruN a/tb/alehoof_acq_tb.sv b/tb/alehoof_acq_tb.sv
--- a/tb/alehoof_acq_tb.sv
+++ b/tb/alehoof_acq_tb.sv
@@ -1660,6 +1660,65 @@
     end
   endtask
 
+  // ----------------------------------------------------------
+  // Lost triggers
+  // ----------------------------------------------------------
+
+  localparam int LOST_NO    = 0;
+  localparam int LOST_YES   = 1;
+  localparam int LOST_MAYBE = 2;
+
+  // STATUS.LOST after the triggers of the latest arm period up to cycle
+  // stop, once every segment that closed by then is known. A trigger sets
+  // it for certain when capture was surely armed and every slot surely held
+  // a closed segment. It may set it when the arm write or the free of a
+  // slot falls in a window that the bench cannot place to the cycle.
+  function automatic int lost_expected(longint stop);
+    int       last_arm;
+    int       slots;
+    int       result;
+    int       sure_held;
+    int       may_held;
+    longint   closing;
+    bit       sure_armed;
+    bit [2:0] flags;
+
+    last_arm = arms.size() - 1;
+    if (last_arm < 0)
+      return LOST_NO;
+    if (arms[last_arm].off && arms[last_arm].off_hi < stop)
+      stop = arms[last_arm].off_hi;
+    slots  = slots_of(model_k);
+    result = LOST_NO;
+    for (longint cycle = arms[last_arm].on_lo; cycle <= stop; cycle++) begin
+      if (!history_present(cycle))
+        return LOST_MAYBE;
+      flags = hist_flags[int'(cycle & longint'(HIST_SIZE - 1))];
+      if (!flags[2])
+        continue;
+
+      // a slot holds its segment from the cycle after the closing beat
+      sure_held = 0;
+      may_held  = 0;
+      foreach (segs[i]) begin
+        closing = segs[i].first_cyc + 2 * longint'(segs[i].pairs) - 1;
+        if (closing >= cycle)
+          continue;
+        if (!segs[i].accepted || cycle <= segs[i].free_cyc)
+          sure_held++;
+        if (!segs[i].accepted || cycle <= segs[i].free_cyc + FREE_MARGIN)
+          may_held++;
+      end
+
+      sure_armed = cycle > arms[last_arm].on_hi && (!arms[last_arm].off || cycle < arms[last_arm].off_lo);
+      if (sure_armed && sure_held >= slots)
+        return LOST_YES;
+      if (may_held >= slots)
+        result = LOST_MAYBE;
+    end
+    return result;
+  endfunction
+
   // Stops the triggers, disarms once the last segment has closed, waits
   // until every slot is free and checks that no due segment is missing.
   task automatic drain(input int limit_cycles);
@@ -1671,6 +1730,8 @@
     bit        blocked;
     int        ordinal;
     int        arm_id;
+    int        lost;
+    bit [31:0] mask;
 
     trigger_mode = TRIGGER_OFF;
     trigger_at.delete();
@@ -1688,7 +1749,13 @@
       end
     end while (status[22:16] != 0);
     rd_wait(8);
-    read_check(ADDR_STATUS, {2'b00, 7'd0, 7'd0, 8'(model_gaps), 6'd0, 1'b0, 1'b0}, 32'hffffffff);
+    lost = lost_expected(cyc_now);
+    mask = '1;
+    if (lost == LOST_MAYBE)
+      mask[STATUS_LOST_BIT] = 1'b0;
+    if (lost != LOST_NO)
+      note(lost == LOST_YES ? "STATUS.LOST expected set" : "STATUS.LOST left open");
+    read_check(ADDR_STATUS, status_word(0, 0, lost == LOST_YES, model_gaps, 0, 0), mask);
 
     for (arm_id = 0; arm_id < arms.size(); arm_id++) begin
       if (!arms[arm_id].off || arms[arm_id].checked)
