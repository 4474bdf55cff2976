.. ==========================================================
.. skew_schedule.rst    clk_smp skew schedule and hold cells
.. ==========================================================

=========================
Alehoof-ACQ Skew Schedule
=========================

1 Design
========

``clk_smp`` enters at the southwest corner and passes its ``clock_mux``,
which is fixed next to the pin. The mux drives two root buffers. The
first drives two trunks of ``sg13g2_buf_16`` repeaters at most 550 um
apart. The register trunk runs north to the top of the south band, east
to the spine and on to the middle of the register sinks, where the tree
builder starts an H-tree with leaf clusters of at most eight sinks. The
macro trunk branches off at the foot of the spine and runs north up the
spine. Each bank channel has one tap in its middle that drives the clock
pins of both facing banks through an ``sg13g2_buf_8``. The descriptor's
tap is fed from the root along the south band and stands just north of
its pin-edge keep-out.

The second root buffer feeds the clock gates. The gates are split into
regions at most 600 um across, and each region is reached by its own
line of ``sg13g2_buf_16`` repeaters, evenly spaced at most 550 um apart,
that runs along the south band and then north to the region. Within a
region the gates are split into groups of at most eight, each behind one
``sg13g2_buf_8``. The tree builder then builds the tree below each gate.
A gate hung on the register tree would reach its registers a whole
gated branch (about 0.75 ns) after the ungated ones, and in run 15,
where the gates were moved up that tree after it was built, the low
band's taps gate still reached its registers 0.41 ns after the mean on
the routed layout.

Trunk nets, the gate lines included, carry a non-default rule of double
width and spacing on Metal5 and TopMetal1. Clock nets above the leaves
route on Metal5 and TopMetal1, so every clock net is estimated as Metal5
wire.

The tree builder does not honour latency set on pins, so the macro clock
pins and the clock gates are disconnected before the register tree is
built and joined to their taps and lines afterwards. Delay cells then go
in ahead of each tap driver, and ahead of each clock gate, while the
sinks behind it arrive early of their target: a tap's target is the mean
register arrival plus the macro offset, and a gate's is the mean itself.
The routed leaf nets move the mean by about 0.3 ns more than the trunks
and lines, so the eco stage trims taps and gates again on the extracted
layout: a delay cell is added, changed or taken out where that leaves
the smaller error. ``hclk`` and ``clk_rd`` have ordinary trees below
their muxes. In shift mode ``scan_clk`` reaches all three trees through
the muxes.

2 Offsets
=========

Every arrival below is the rising ``clk_smp`` edge at the slow corner,
taken as the mean of the early and late arrival under the 5% derates. An
offset counts from the mean arrival of all ``clk_smp`` registers, macros
excluded. The measured figures come from ``make clock-report`` on the
routed database of run 11 with its extracted slow-corner SPEF. The
schedule holds the following offsets.

======================== ===== ========================================= =============== ==================
Sinks                    Count Paths served                              Target          Measured
======================== ===== ========================================= =============== ==================
bank macro clock pins    8     bank read into the read data registers,   -1.0 +- 0.15 ns -1.198 to -1.040 ns
                               broadcast registers into bank inputs
                               (hold)
descriptor clock pin     1     descriptor write data and address (hold), -1.0 +- 0.15 ns -1.250 ns
                               descriptor read
write broadcast          98    broadcast registers into bank inputs,     0 +- 0.1 ns     -0.046 to +0.086 ns
registers                      kept at the mean so that the macro
                               offset alone sets input hold
======================== ===== ========================================= =============== ==================

Banks 0, 1, 4 and 5 and the descriptor miss their window by 38 to
100 ps. The tree stage balanced them on estimated wires, where they
stood within 22 ps (banks 0, 1, 4, 5), 145 ps (banks 2, 3, 6, 7) and
10 ps (descriptor) of the target. The routed leaf nets then put the mean
register arrival 0.34 ns later (2.397 against 2.061 ns), while the trunk
taps moved little. The taps are to be balanced again on extracted
parasitics.

The write broadcast registers are found by structure, as the registers
in the fan-in of the banks' address, data and enable pins. No other
offset is scheduled. In the sign-off run of run 11, setup slack is
+0.262 ns at the slow corner and hold slack +0.049 ns at the fast corner
in ``func``, so no timing report has shown the need for one.

3 Insertion delay and spread
============================

The limits on the tree as a whole are given below.

=============================================== ============ ============
Figure                                          Limit        Measured
=============================================== ============ ============
insertion delay, every ``clk_smp`` sink         2.7 ns       2.670 ns
registers without an offset, latest - earliest  0.6 ns       0.471 ns
mean register arrival                           none         2.397 ns
=============================================== ============ ============

The plan put the mean register arrival at 2.2 ns. The routed mean lies
0.2 ns above it and leaves 30 ps of the insertion budget.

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
tree and in both passes of the eco stage (``func`` and ``shift``), and
with 0.03 ns after global routing. Its buffers are named ``hold*``, and every ``sg13g2_dly*`` cell counts as
well, those of the macro taps included. The share is taken over the
standard-cell area without fill and decap cells.

==================================== ============
Figure                               Measured
==================================== ============
hold buffers and delay cells         473
their area                           7,731 um2
standard-cell area                   740,954 um2
share (limit under 8%)               1.04%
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

The figures of sections 2, 3 and 5 come from the routed database of
run 11 (``8_final.odb``) with the slow-corner SPEF that the views stage
extracts, those of section 4 from the tree stage of run 5. The shift-mode
pass was not reached in run 11, because the ``clk_smp`` report failed
first. The offsets were not measured
at the fast corner, where they shrink with the tree delay. The SRAM
timing views are the kit's Liberty models.
