.. ==========================================================
.. r10_rtl_check.rst    Run 10, cause of the rtl check's failure
.. ==========================================================

===========================================
Run 10: Cause of the rtl check's failure
===========================================

The sign-off command's rtl check compares the final netlist with the RTL
register by register, and failed in runs 6 and 9 with 2255 (then 2252)
differing registers. Run 10 bisected it with
``signoff run ... --only rtl`` on scratch configurations that point
``files.odb`` at earlier databases of a separate build of commit
``e710640``.

The table gives each netlist that was checked.

======================================== =========== =========== ===============
Netlist                                  Registers   RTL without Netlist without
                                         that differ partner     partner
======================================== =========== =========== ===============
floorplan, before scan replacement       2255 / 5007 106         85
placed, chains stitched                  2255 / 5007 106         85
arrays mapped to flip-flops first (A)    2075 / 5069 42          21
A, every flip-flop kept to ``dfflibmap`` 102 / 5104  18          0
======================================== =========== =========== ===============

The first two rows have identical ``points.txt``, so scan replacement,
stitching and the clock tree play no part. The failure comes from
synthesis, for two reasons.

1. Yosys reads the register arrays ``bank_word``, ``storage`` and
   ``buffer`` as memories, and ``synth`` widens ``bank_word`` by four::

       Widening base width of memory u_bank_array.bank_word ... by factor 4

   Its flip-flops come out as ``bank_word[0..1][0..255]`` instead of
   ``[0..7][0..63]``, which gives the 106 RTL registers without a partner.
   Running ``memory_collect`` and ``memory_map`` ahead of ``synth`` keeps
   the RTL's names.
2. Yosys merges flip-flops that behave alike once loaded:
   ``u_output_fifo.smp_alive`` into ``u_ahb_slave.smp_up``, and the top bit
   of each FIFO pointer into its Gray copy. The check starts both designs
   from free states, so it cannot pair them, and the difference spreads
   through ``replay`` into the read sequencer, the interpolators and the
   FIFO. The clock-gated registers and those without reset only showed
   the spread. A ``keep`` attribute on every flip-flop until
   ``dfflibmap`` stops the merges.

With both changes, 102 registers still differ, all of them reached from
``u_read_sequencer.stamp_delta[14..28]`` (merged into bit 13),
``fetch_base[0]`` and ``fetch_offset[0]`` (constant next state) and
``u_capture.hi_addr[0]`` (no reset). Listing these under ``[[retimed]]``
made the check stop with "nothing behind [[retimed]] changed in the
random cycles", which was not followed up. No evidence points at the
check itself.

The synthesis change was not taken into the design in this landing,
because it moves every later stage. With the memory mapping alone, the
placed slack was -0.353 ns (TNS -0.990 ns) against -0.265 ns, for
657,470 um2 of cells against 652,567. Equivalence, gate-level simulation
and timing were not run on these netlists.
