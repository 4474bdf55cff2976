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

The 64 write data registers, which drive every bank's ``A_DIN`` through
the write buffers, leave the register tree in the same way. They are
found by structure, as the registers in the fan-in of the banks'
``A_DIN`` pins, and split into regions at most 300 um across (two of 32
registers each, along bank 0's south edge). Each region is reached by
its own line from the gate lines' root buffer and has a tap buffer at
its middle with a tree of its own below it. Hung on the register tree,
whose branch points near them lie across bank 0 or far to the east,
they arrived up to 0.13 to 0.18 ns after the mean once routed in runs
15 to 17.

A leaf of the register tree that arrives more than 0.2 ns after the
tree's mean on the placement estimate leaves the tree as well. Such
leaves are grouped by at most eight within 300 um, and each group is
reached by a line of ``sg13g2_buf_16`` repeaters off the spine, as a
macro tap is, and driven by an ``sg13g2_buf_8`` (``clk_smp_ltap_N``).
Repeaters of the old leg that are left without loads are removed. In
run 27 three leaves of bank 6's and 7's read data registers hung behind
two repeaters of a 780 um leg and arrived 0.43 ns after the mean once
routed.

Trunk nets, the gate lines, write data lines and late leaf lines included, carry a
non-default rule of double width and spacing on Metal5 and TopMetal1.
Every clock net is estimated as Metal5 wire, although the router may take clock nets on any layer
from Metal1 to TopMetal1.

The tree builder does not honour latency set on pins, so the macro clock
pins and the clock gates are disconnected before the register tree is
built and joined to their taps and lines afterwards. Delay cells then go
in ahead of each tap driver, and ahead of each clock gate, write data
tap buffer and late leaf driver, while the sinks behind it arrive early
of their target: a macro tap's target is the mean register arrival plus
the macro offset, and that of a gate or of a write data or late leaf tap
is the mean itself. Each write data tap buffer and late leaf driver then
takes the size, from ``sg13g2_buf_2`` to
``sg13g2_buf_16``, that brings its registers nearest the mean, a step
finer than the smallest delay cell. The routed leaf nets move the mean
by about 0.3 ns more than the trunks and lines, so the eco stage trims
taps and gates again on the extracted layout: a delay cell is added,
changed or taken out where that leaves the smaller error. The write data
and late leaf taps are trimmed there by measurement, since a delay cell's delay ahead
of a large tap buffer differs from the table's: the cell next ahead of
the tap buffer takes, of five masters, the one whose registers come
nearest the mean, and the tap buffer is then sized again. ``hclk``
and ``clk_rd`` have ordinary trees below their muxes. In shift mode ``scan_clk`` reaches all three trees through
the muxes.

A tree buffer that the tree builder places across a bank from all of
its leaves is moved to their side, so that the crossing lies on its
input net, where the placement estimate sees it. In run 16 such nets
from the channel north of bank 0 routed round the bank's west end and
put 37 broadcast registers up to 0.124 ns later than the estimate.

2 Offsets
=========

Every arrival below is the rising ``clk_smp`` edge, taken as the mean
of the early and late arrival under the 5% derates. An offset counts
from the mean arrival of all ``clk_smp`` registers at the same corner,
macros excluded. The targets hold at the slow corner. The measured
figures come from ``make clock-report`` on the final database of run 24
with its extracted SPEF of each corner, where the mean register arrival
is 2.348 ns (slow) and 1.039 ns (fast) and the bank clock pins arrive at
1.279 to 1.421 ns (slow) and 0.563 to 0.625 ns (fast). The schedule
holds the following offsets.

Release 1.7 was laid out again in run 28 (``runs/r28_release.rst``),
and its fix stage and everything after it in run 29
(``runs/r29_release.rst``, flow at ``b4901f1``). On run 29's final
database the mean register arrival is 2.449 ns (slow). The bank and
descriptor clock pins stand -1.023 to -0.999 ns from the mean (slow),
the broadcast registers -0.070 to +0.037 ns, and the registers spread
0.403 ns. The latest register, ``u_bank_array.bank_word[3][42]``,
arrives at 2.691 ns, 9 ps inside the target (section 3). The tables
below give run 24's figures.

======================== ===== ========================================= =============== =================== ===================
Sinks                    Count Paths served                              Target          Measured, slow      Measured, fast
======================== ===== ========================================= =============== =================== ===================
bank macro clock pins    8     bank read into the read data registers,   -1.0 +- 0.15 ns -1.069 to -0.927 ns -0.475 to -0.414 ns
                               broadcast registers into bank inputs
                               (hold)
descriptor clock pin     1     descriptor write data and address (hold), -1.0 +- 0.15 ns -1.075 ns            -0.477 ns
                               descriptor read
write broadcast          98    broadcast registers into bank inputs,     0 +- 0.1 ns     -0.032 to +0.059 ns -0.031 to +0.024 ns
registers                      kept at the mean so that the macro
                               offset alone sets input hold
======================== ===== ========================================= =============== =================== ===================

Every SRAM clock pin is within 75 ps of its offset at the slow corner.
The fast-corner offsets are about 0.41 to 0.48 ns, since the whole tree
is faster there, and are reported but not judged. The write broadcast
registers stand within 59 ps of the mean at the slow corner. The
furthest is the write enable register
``u_bank_array.g_bank[0].u_sram.write_en``. The 64 write data registers
on their own taps stand at -0.015 ns (tap 0) and +0.013 ns (tap 1) from
the mean after the eco stage's trim, where they stood up to 0.148 ns
after it on the register tree in run 17.

The write broadcast registers are found by structure, as the registers
in the fan-in of the banks' address, data and enable pins. No other
offset is scheduled. Two one-cycle loops take no offset, and their
registers stand near the mean as the table below gives, relative to the
mean of each corner.

================================= ===== ==================== ====================
Loop                              Count Slow                 Fast
================================= ===== ==================== ====================
bank arbiter grant state          17    -0.004 to +0.059 ns  -0.028 to +0.022 ns
NCO phase accumulator             32    -0.060 to +0.040 ns  -0.043 to +0.047 ns
================================= ===== ==================== ====================

3 Insertion delay and spread
============================

The limits on the tree as a whole are given below (final databases of
runs 24 and 29, slow corner).

=============================================== ============ ============ ============
Figure                                          Limit        Run 24       Run 29
=============================================== ============ ============ ============
insertion delay, every ``clk_smp`` sink         2.7 ns       2.632 ns     2.691 ns
registers without an offset, latest - earliest  0.6 ns       0.467 ns     0.403 ns
mean register arrival                           none         2.348 ns     2.449 ns
=============================================== ============ ============ ============

The eco stage's antenna rounds reroute clock wires after its clock trims
and leaf move. In run 28 they took the 578 um leg from ``clkbuf_6_53_0``
to ``clkbuf_7_107``, in the channel of banks 6 and 7, from 646 to
968 ohm, and the registers below that buffer came to 2.734 ns, 0.28 ns
after the mean. The fix stage therefore feeds a tree buffer whose
registers all arrive more than 0.23 ns after the mean from the net ahead
of a late leaf tap's driver within 150 um, through one of the tree
builder's dummy loads below it, which takes the master no wider than its
own that brings the branch nearest the mean. In run 29 it moved
``clkbuf_7_107`` onto the feed of ``clk_smp_ltap_0`` through
``clkload235`` (``sg13g2_buf_8``). The latest registers are now those
below ``clkbuf_7_47`` in the channel of banks 2 and 3, 0.24 ns after the
mean, which have no late leaf tap within reach. They leave 9 ps of the
insertion budget, and a change that reroutes their leg can take it.

The plan put the mean register arrival at 2.2 ns. In run 24 the routed
mean lay 148 ps above it and left 68 ps of the insertion budget. In run 17,
while the write data registers still hung on the register tree's
longest branches, 25 ps were left. Run 24's latest register was
``u_bank_array.bank_word[3][7]``, a bank read data register, and at the
fast corner its mean was 1.039 ns and its spread 0.222 ns.

Two more steps keep the spread inside its limit. After the tree, a write
broadcast register more than 0.06 ns from the mean, or any register more
than 0.2 ns from it, moves once to a clock net nearby whose loads
arrive close to the mean, behind the same clock gate and below the
fanout limit of 8; a move that leaves the register further from the
mean is undone unless its old net has since filled. On the extracted
layout the eco stage moves each write broadcast register more than
0.07 ns from the mean to a leaf within 200 um whose registers arrive
nearer the mean, where one has room. A leaf whose registers still stand
more than 0.25 ns after the mean there has its driver moved to an
earlier clock net within 400 um. The lines and taps of the tree stage
are never such a feed, since their own registers are balanced on them.

4 Paths at the macros
=====================

The worst paths that the macro offset serves are the following, from
sign-off of run 24's final database with the extracted parasitics of
each corner.

==================================== ====== =========== ==================================
Check                                Corner Slack       Worst path
==================================== ====== =========== ==================================
bank read, setup                     slow   +1.950 ns   ``g_bank[0]`` ``A_DOUT`` into
                                                        ``bank_word``
bank inputs, setup                   slow   +4.133 ns   ``write_row`` into ``A_ADDR``
bank inputs, hold                    slow   +0.745 ns   ``write_data`` into ``A_DIN``
bank inputs, hold                    fast   +0.281 ns   ``write_data`` into ``A_DIN``
descriptor inputs, hold              fast   +0.111 ns   ``mem_wdata`` into ``A_DIN``
==================================== ====== =========== ==================================

5 Hold buffers and delay cells
==============================

Hold repair runs over both corners with a margin of 0.05 ns after the
tree and in the ``func`` pass of the eco stage, with 0.1 ns in its
``shift`` pass, and with 0.03 ns after global routing. Its buffers are
named ``hold*``, and every ``sg13g2_dly*`` cell counts as well, those
ahead of the macro taps and clock gates included. The share is taken over
the standard-cell area without fill and decap cells (run 24, final
database).

==================================== ============
Figure                               Measured
==================================== ============
hold buffers and delay cells         1,361
their area                           22,181 um2
standard-cell area                   751,120 um2
share (limit under 8%)               2.95%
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
run 24 (``8_final.odb``) with the SPEF of both corners that the views
stage extracts, and those of section 4 from sign-off of the same
database. The SRAM timing views are the kit's Liberty models.
