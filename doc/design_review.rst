.. ==========================================================
.. design_review.rst    Alehoof-ACQ plan review findings
.. ==========================================================

=========================
Alehoof-ACQ Design Review
=========================

1 Scope
=======

The plan of Alehoof-ACQ was reviewed before design work by reviewers who
had only the requirements and the plan. They worked concrete cases through
it for ordinary operation (R), limits, errors and mode changes (L) and
budgets (B). A second review of the corrected plan added the cases S1 to
S5. Cases D1 to D6 were found while the plan was written into the
implementation plan and the interface description, and D4 was then
confirmed by the Murphi slot handover model. Every fix below is part
of the specification unless the row says open.

2 Findings
==========

Each finding is listed below with the bench run, check or flow run that
covers it. Bench runs are named by their plusargs (``test=NAME``), flow
runs by their number in ``runs/runs.rst``, and figures are those of
run 11 unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The warm-up word is shifted into the only filter history after the
       previous segment ends, costing 8 cycles per segment (16 above
       ``TAPS`` 9). At 64-word slots the busy rate drops to 1.9375, or
       1.875 above ``TAPS`` 9.
     - high
     - A second history is loaded during the previous segment's tail and
       swapped in at segment start. Prefetch holds three words per band
       (four above ``TAPS`` 9).
     - ``test=workload`` (``out_rate_busy`` 1.9216), ``test=idle``
   * - R2
     - An LO write between the seed computation and the segment start
       gives a constant phase error over the segment. A coefficient update
       of up to 32 writes that spans a segment start runs a mix of old and
       new coefficients.
     - high
     - Shadow set, ``APPLY``, and a pending set copied at one instant. The
       seed is computed from the pending set, which becomes active at
       HEAD0.
     - ``test=apply``
   * - R3
     - The seed needs the trigger's beat within its word and P, which the
       descriptor lacks and software can change while segments wait. A
       one-cycle error shifts the phase by 8 output samples.
     - high
     - Packers restart on ``adc_sync``, so the beat is the timestamp's low
       bit. ``SLOT_CFG`` and ``POST_CFG`` are writable only while disarmed
       with every slot free.
     - ``test=boundaries``, ``test=gaps``, ``test=config``
   * - R4
     - A descriptor read as two 32-bit halves tears its timestamp when the
       slot is recycled between the reads.
     - medium
     - A ``DESC_LO`` read latches all 64 bits, and ``DESC_HI`` returns the
       latched half.
     - ``test=full``, ``test=handover``
   * - R5
     - A registered ``rd_ready`` makes the output stage send a word twice
       or only every second ``clk_rd`` cycle, halving the readout rate.
     - medium
     - ``rd_ready`` drives the load enable and the read pointer directly,
       within 4.16 ns.
     - ``test=workload``, ``test=ready``, ``make early`` in CI, sign-off
       ``slack`` in run 11
   * - L1
     - ``rst_smp_n`` alone moves the write pointer from Gray 00111 to
       00000. The read side can sample a mixed value, see 27 or 2 words and
       send a stale word before the flush arrives. After ``rst_rd_n`` up to
       16 old words are sent again.
     - high
     - First fixed with a shared reset of both pointer sides, which S1
       replaced. Each side now has its own reset and learns of the other's
       through a synchroniser that arrives before the pointer.
     - ``test=reset_alone``, ``test=reset_sweep``, ``test=handover``
   * - L2
     - With every slot full and continuous triggers, a freed slot is
       refilled and its descriptor rewritten within about 16 cycles, before
       the host can read the old timestamp over AHB.
     - high
     - Each segment's stream opens with HEAD0 and HEAD1, which carry its
       index and 40-bit timestamp.
     - ``test=full``, ``test=handover``
   * - L3
     - Changing k from 8 to 6 with segments outstanding makes readout wrap
       in the wrong window and capture overwrite an unread slot. At k = 12
       start, length and timestamp need 65 bits.
     - high
     - Slot size and P are writable only while disarmed with every slot
       free, otherwise ERROR. The descriptor stores length minus one.
     - ``test=config``, ``test=idle``
   * - L4
     - R2 seen from the error side: an apply that tears a coefficient set,
       or a seed that disagrees with the LO frequency.
     - medium
     - As R2.
     - ``test=apply``
   * - L5
     - IHP scan flip-flops check setup on D and on the scan input in every
       mode, so ports budgeted in one mode only are reported unconstrained
       in both.
     - medium
     - Every port has a budget in every mode: scan ports at 25% of the
       chain clock's period in ``func``, every port at 10 ns on
       ``scan_clk`` in ``shift``.
     - ``make early`` in CI, sign-off ``sdc`` and ``constrained`` in run
       11
   * - B1
     - Regions were 784 um wide against 784.48 um macros. The west column
       overlapped the spine, the descriptor ended 0.48 um outside the core
       and its pin edge touched the output region.
     - medium
     - Coordinates follow the LEF sizes, the descriptor is anchored at
       x = 1615.52 um, and pin edges keep a 40 um halo.
     - ``make check-floorplan`` in CI, sign-off ``macros`` in run 11
   * - B2
     - The recombiner region (1200 x 480 um) held about 0.365 mm2 of cells,
       63% at synthesis and 73 to 76% after the clock tree and repair,
       while the AHB region stayed under 3%.
     - medium
     - The recombiner runs to x = 2000 um (0.73 mm2, about 50%), the AHB
       region shrinks to 620 x 300 um, and the control registers get their
       own region.
     - ``make check-floorplan`` in CI, global-route overflow 0 in runs 6
       and 9
   * - B3
     - With the macro offset 150 ps short, a broadcast register 0.3 ns
       early and 5% derate on the divergent clock paths, macro input hold
       fails by 0.08 to 0.10 ns (slow) and 0.02 ns (fast).
     - medium
     - Broadcast registers within 0.1 ns of the mean arrival, the 64
       write data registers on two taps of their own trimmed to the mean
       on the extracted layout. Delay cells on the nearest macro inputs
       are budgeted at 2% of cell area, within the 8%.
     - sign-off ``slack`` in run 22 (bank input hold at the fast corner),
       ``make clock-report`` in run 22: hold and delay cells 2.83%,
       broadcast registers within 0.035 ns of the mean
       (``runs/r18_write_data_taps.rst``, ``runs/r22_release.rst``)
   * - S1
     - The shared FIFO reset changes signals at random times in a domain
       that still runs. ``rst_smp_n`` alone can fall just before a
       ``clk_rd`` edge with ``rd_valid`` high, and ``rst_rd_n`` alone can
       clear the write pointer inside the setup window of the running
       recombiner.
     - high
     - Each side is cleared only by its own reset. The other side learns of
       it through a synchroniser that arrives before the pointer, and
       restarts only after both sides run.
     - ``test=reset_sweep``, ``test=reset_alone``
   * - S2
     - When valid first rises at an odd timestamp, words start at odd
       timestamps, and the NCO seed is one cycle (eight output samples)
       off.
     - high
     - Beats are paired by timestamp, and a beat without its partner is
       discarded.
     - ``test=boundaries``, ``test=gaps``
   * - S3
     - After a readout reset, the segment to be sent again may already be
       overwritten, because its slot was freed after its last bank read.
     - high
     - A slot is freed only when the host has accepted the segment's LAST
       word. Replay starts at tail with the settings active at its new
       start.
     - ``test=full``, ``test=reset_alone``, ``test=handover``
   * - S4
     - A delayed apply can copy a half-written coefficient set.
     - high
     - The copy is made at once when no segment is being prepared, else at
       the prepared segment's HEAD0. Shadow writes while ``APPLY`` reads 1
       end with ERROR.
     - ``test=apply``
   * - S5
     - An AHB access in the first cycle after ``hresetn`` rises is lost
       while the slave is still held by its synchroniser.
     - medium
     - The address phase is captured by a register on the raw reset, and
       ``ahb_hreadyout`` stays low until the slave can serve it.
     - ``test=smoke``, ``test=reset_alone``
   * - D1
     - The output FIFO's 16 entries must cover the words in the datapath
       and the pointer round trip through both synchronisers (about 8
       ``clk_smp`` cycles). A ``DATAPATH_LATENCY`` above 8 throttles the
       sequencer and the idle rate falls below 2.0.
     - medium
     - ``DATAPATH_LATENCY`` at most 8 cycles (implementation plan, section
       6.3). The datapath takes 5. The read pointer's decode register adds
       one cycle to the round trip, which still fits the 16 entries.
     - ``test=idle`` (``out_rate_idle`` 2.0016), ``test=workload``
   * - D2
     - A 40 um halo on both pin edges of a 100 um channel leaves a 20 um
       strip for about 10,000 um2 of read data registers, steering and
       buffers per channel, about 65% before the macro-input delay cells.
     - medium
     - The channels keep their 100 um, and the read data registers, write
       data buffers and tie cells of each bank are planned in its own
       channel at placement (``flow/bank_channels.tcl``), with the SRAM
       pin limits set to 75% of the kit's in the flow's views so that
       placement, the tree and the eco stage repair against them; the
       eco stage judges the routed pins against those limits too.
     - ``make check-floorplan`` in CI; SRAM pins within the kit's limits
       in runs 15 to 22, and within the flow's targets in runs 21 and 22
       (worst input slew 0.435 ns, target 0.45, kit 0.5952; worst output
       load 39.8 fF, target 50, kit 64; flow report
       ``7_eco_shift_sram_pins.txt``; sign-off ``electrical`` in
       ``runs/r22_release.rst``). In runs 19 and 20 bank 1's ``A_WEN``
       stood at 0.480 ns, over the target (``runs/r21_sram_margin.rst``).
   * - D3
     - An ``adc_sync`` pulse inside an open slot breaks the timestamp
       sequence of the stored pairs, so the first-pair timestamp derived
       from T, and with it the seed, no longer matches the samples.
     - medium
     - ``adc_sync`` while a slot is open restarts the slot and counts as
       a gap (Functional Description, section 4.4).
     - ``test=gaps`` (its ``adc_sync`` cases, also run alone as
       ``test=sync_in_slot``). It fails on one case: an ``adc_sync`` on the
       first beat of a slot taken at a close is not counted in
       ``STATUS.GAPS`` (testbench README, section 6).
   * - D4
     - A LAST word is accepted a few cycles before ``rst_rd_n`` asserts.
       If the reset clears the read side's acceptance toggle, the write
       side sees a second toggle and frees a slot that was never accepted,
       or the late acceptance arrives after replay has restarted at that
       segment. The same toggle with ``rst_smp_n`` alone leaves tail ahead
       of head.
     - high
     - The acceptance toggle is cleared by ``rst_smp_n`` (released in
       ``clk_rd``) and not by ``rst_rd_n``, and ``replay`` falls only after
       every acceptance before the reset has advanced tail. The Murphi slot
       handover model checks both rules.
     - ``test=full``, ``test=handover``, ``make model``
   * - D5
     - Register rules were missing: writes to read-only registers, a
       ``SLOT_CFG`` value with 2^(k-1) below P, ``APPLY`` written again,
       the meaning of ``STATUS.unread``, ``ahb_hreadyout`` during
       ``hresetn`` (AHB-Lite requires 1) and ``rd_data`` while a word
       waits.
     - low
     - Stated in the interface description, sections 3 and 5 to 7.
     - ``test=config``, ``test=full``, ``test=reset_alone``
   * - D6
     - The descriptor SRAM is not cleared by reset, so a ``DESC_LO`` read of
       a slot that has never been written since power-up returns unknown
       data, which a four-state simulation shows as X on ``ahb_hrdata``.
     - low
     - A read returns the last descriptor written at that index, and is
       unknown before the first write. The testbench compares only
       descriptors that it has seen written.
     - ``test=full``, ``test=idle``

3 Spare cells and the STATUS.LOST change
========================================

Before the spares were built, the spare and ECO sections of the
implementation plan and the definition of ``STATUS.LOST`` were reviewed
by a reviewer who had only those and the requirements, working concrete
cases through the gate mapping and the spare plan. Its findings are
listed below with the run or check that covers each. Run 24 built release
1.5, the base with spares, and run 26 released the change (release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Case
     - Severity
     - Answer
     - Covered by
   * - E1
     - The next-state mapping (mux selected by ``CTRL.ARM``) traced for a
       trigger with every slot full, disarmed, a slot open, ARM written 1
       while 1, ARM written 0, and a re-arm write in the cycle of a
       trigger. The algebra holds, but three points were not stated: which
       ARM value counts in the write cycle, whether ARM rises other than by
       a write, and whether ARM clears itself.
     - clarification
     - ARM changes only by a write to ``CTRL``. A trigger counts against
       ARM's value in its own cycle, so a trigger in the cycle of the
       re-arm write finds ARM at 0 and is not lost. Stated in the
       specification, section 4.2, and the interface, section 7.2.
     - ``test=lost``; ``rtl`` and ``gatesim`` of run 26
   * - E2
     - ``open_next`` stands for ``slot_avail`` only if the open flag's next
       state with no slot open is exactly ``CTRL.ARM & slot_avail``.
     - risk
     - It is: the open flag is set by ``CTRL.ARM & !open & slot_avail``
       and cleared only while it is 1 (plan, section 9.3). The ``rtl``
       check proves the ECO netlist against the patched RTL register by
       register.
     - ``rtl`` and ``equiv`` of run 26
   * - E3
     - A trigger in the cycle in which a slot is freed, and in the cycle
       in which a segment closes.
     - clarification
     - Defined in the specification, section 4.2: the freeing cycle still
       counts every slot occupied, so the trigger sets ``LOST``; the
       closing cycle has a slot open, so it does not.
     - ``test=lost``
   * - E4
     - The flag's reset: only ``rst_smp_n``, not ``hresetn`` or
       ``rst_rd_n``.
     - clarification
     - The spare flip-flop takes the ``clk_smp`` reset of the control
       registers, which comes from ``rst_smp_n`` alone (its own
       synchroniser). Recovery and removal on its ``RESET_B`` are timed by
       sign-off like every register's.
     - ``test=lost``; ``slack`` of run 26
   * - E5
     - The ``STATUS`` decode found where it meets ``capture_busy`` could be
       a partial decode, which would put the flag on other registers'
       reads.
     - defect (method)
     - The net is the full decode in this netlist, and the ECO's ``rtl``
       and ``equiv`` checks prove the read data of every register. The
       bench's register runs read the other registers with the flag set
       on the ECO netlist.
     - ``rtl``, ``equiv`` and ``gatesim`` of run 26
   * - E6
     - Polarity of the o21ai and what bit 2 carries in the base.
     - clarification
     - Bit 2 of ``STATUS`` is 0 in the base, and the first input of the
       o21ai carries the OR of bit 2 of every other register's read data.
       Plan, section 9.3.
     - ``rtl`` of run 26
   * - E7
     - Clock of the read path, and a read in the set cycle.
     - clarification
     - The control registers and the read data register are on
       ``clk_smp``, so the flag is no crossing and is taken with the other
       fields.
     - ``crossings`` of run 26; ``test=lost``
   * - E8
     - The ECO must lift dont_touch before it connects a spare, and the
       spare flip-flops do have a timed path (scan shift), which repair
       may buffer.
     - defect
     - The ECO script lifts dont_touch on each spare that it takes and on
       each tie net that it changes, and sets it again on the tie nets.
       The plan now names the scan path, and the spare report checks every
       cluster's masters and counts.
     - ``make spare-report`` of runs 24 and 26
   * - E9
     - Hold and setup of the new paths on the scheduled clock tree: the
       spare flop's leaf may be late of its sources.
     - risk
     - Judged on the extracted ECO layout in both modes and corners.
     - ``slack`` of run 26
   * - E10
     - Whether one cluster reaches both the capture and the control
       logic, and how "nearest" is defined.
     - risk
     - The joined pins lie within about 400 um of each other in the
       south band. "Nearest" is the first free flip-flop of the cluster
       nearest the mean place of the joined pins (plan, section 9.1).
     - ``eco_lost`` report of run 26
   * - E11
     - Destroying and routing again every net whose pins changed throws
       away their routing, and diodes can't be added.
     - risk
     - Antennas are checked after the ECO route, and a violation fails the
       stage. Timing before and after is in the run record.
     - ``antenna`` and ``slack`` of run 26
   * - E12
     - Tie-off arithmetic (37 inputs, five tie cells of 8), cluster area,
       and a tie cell left with no load.
     - confirmed
     - A tie cell left with no load is allowed by ``structure`` as an
       unused output. The plan's table gives the area of each row.
     - ``structure`` and ``lvs`` of run 26
   * - E13
     - Scan with the spare flip-flop in use, and its rerouted Q net.
     - confirmed
     - The chain is unchanged; the shift simulation runs every chain on
       the ECO netlist, and shift-mode hold is timed at the fast corner.
     - ``make scan-shift`` and ``slack`` of run 26
   * - E14
     - A change that needs state on ``hclk`` or ``clk_rd``.
     - clarification
     - Needs a new base. Plan, section 8.3, and ``doc/eco.rst``,
       section 5.
     - none (limit stated)
   * - E15
     - The ECO checks: layers compared below Metal1, geometry rather than
       bytes, LVS and the four-state run on the ECO.
     - clarification
     - ``make gds-base-layers`` XORs the geometry of every layer that the
       kit's layer properties name outside the metal and via layers, and
       fails on a layer that it can't class. LVS and the four-state run
       are part of the ECO's sign-off and own checks.
     - ``make gds-base-layers`` and its bad case, ``lvs`` of run 26
