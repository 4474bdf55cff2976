.. ======================== ===== ========================================= ===== ==================== ====================
Loop                              Count Slow                 Fast
================================= ===== ==================== ====================
bank arbiter grant state          17    -0.003 to +0.067 ns  -0.012 to +0.053 ns
NCO phase accumulator             32    -0.048 to +0.030 ns  -0.031 to +0.023 ns
================================= ===== ==================== ====================

3 Insertion delay and spread
============================

The limits on the tree as a whole are given below (run 16, final
database, slow corner).

=============================================== ============ ============
Figure                                          Limit        Measured
=============================================== ============ ============
insertion delay, every ``clk_smp`` sink         2.7 ns       2.646 ns
registers without an offset, latest - earliest  0.6 ns       0.568 ns
mean register arrival                           none         2.256 ns
=============================================== ============ ============

The plan put the mean register arrival at 2.2 ns. The routed mean lies
56 ps above it and leaves 54 ps of the insertion budget. The latest
register is ``u_bank_array.bank_word[7][26]``, a read data register in
the channel of banks 6 and 7 behind no gate. At the fast corner the mean
is 0.998 ns and the spread 0.271 ns.

Two more steps keep the spread inside its limit. After the tree, a write
broadcast register more than 0.06 ns from the mean, or any register more
than 0.2 ns from it, moves once to a clock net nearby whose loads
arrive close to the mean, behind the same clock gate and below the
fanout limit of 8; a move that leaves the register further from the
mean is undone unless its old net has since filled. On the extracted
layout the eco stage moves each write broadcast register more than
0.07 ns from the mean to a leaf within 200 um whose registers arrive
nearer the mean, where one has room.

4 Paths at the macros
=====================

The worst paths that the macro offset serves are the following, after
the tree and repair (run 5, placement parasitics).

==================================== ====== =========== ==================================
Check                                Corner Slack       Worst path
==================================== ====== =========== ==================================
bank read, setup                     slow   +1.279 ns   ``g_bank[2]`` ``A_DOUT`` into
                                                        ``bank_word``
bank inputs, setup                   slow   +4.400 ns   ``read_row`` into ``A_ADDR``
bank inputs, hold                    slow   +0.654 ns   ``write_data`` into ``A_DIN``
bank inputs, hold                    fast   +0.329 ns   ``write_data`` into ``A_DIN``
descriptor inputs, hold              fast   +0.106 ns   ``mem_wdata`` into ``A_DIN``
==================================== ====== =========== ==================================

5 Hold buffers and delay cells
==============================

Hold repair runs over both corners with a margin of 0.05 ns after the
tree and in the ``func`` pass of the eco stage, with 0.1 ns in its
``shift`` pass, and with 0.03 ns after global routing. Its buffers are
named ``hold*``, and every ``sg13g2_dly*`` cell counts as well, those
ahead of the macro taps and clock gates included. The share is taken over
the standard-cell area without fill and decap cells (run 16, final
database).

==================================== ============
Figure                               Measured
==================================== ============
hold buffers and delay cells         1,183
their area                           19,263 um2
standard-cell area                   734,714 um2
share (limit under 8%)               2.62%
==================================== ============

6 Measurement
=============

``make clock-report`` runs ``scripts/clock_report.tcl`` on
``5_cts.odb``, or on the routed database with ``CLOCK_DB`` and
``CLOCK_SPEF`` given. It prints every figure above and exits non-zero
when a target is missed or a figure cannot be measured. A second pass in
shift mode gives the ``scan_clk`` spread below each clock mux.
``make clock-report-bad`` moves the clock pin of bank 0 onto a write
broadcast register's clock net and must see the report fail.

The figures of sections 2, 3 and 5 come from the final database of
run 16 (``8_final.odb``) with the SPEF of both corners that the views
stage extracts, those of section 4 from the tree stage of run 5. The SRAM
timing views are the kit's Liberty models.
