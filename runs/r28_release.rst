.. ==========================================================
.. r28_release.rst    Run 28, release 1.7 laid out again
.. ==========================================================

=====================================================================
Run 28: Release 1.7, late leaf taps, own BIST address ties, fix stage
=====================================================================

Run 28 lays out release 1.7 again, with the RTL and constraints of run
27, to meet the three targets that run 27 missed: the ``clk_smp``
insertion delay, the broadcast registers' offset and the layer-by-layer
antenna check. It was built from an empty folder in a clean checkout at
``7979a1f``. The build stopped in the eco stage on a flow fault, and the
checkout was moved forward to ``c4971e2``. The eco stage and everything
after it then ran again on the same routed database, followed by
``signoff run --record`` and ``make own-checks`` at ``dd54e07``. A second
route of the same tree database at ``dd54e07``, whose route stage differs
from ``7979a1f`` in a comment only, gave a byte-equal ``7_route.odb``.
The release is not signed off: the insertion delay is still open.

Late leaves
===========

In run 27 three leaves of bank 6's and 7's read data registers hung
behind two repeaters (``wire20005``, ``wire20004``) that the clock net
repair had put on a 780 um leg of the register tree, from
``clkbuf_7_26_0`` at 1240, 429 um to the channel between banks 6 and 7
at y 1227 um. They arrived 0.31 ns after the mean on the estimate and
0.43 ns once routed, and no clock net nearby arrived early enough to
take them. The tree stage (``3fda7cf``) now takes every leaf that
arrives more than 0.2 ns after the register tree's mean onto a line off
the spine with a driver of its own (``clk_smp_ltap_N``), and removes the
repeaters left without loads. The repair stage and the eco stage balance
the drivers as they do the write data taps.

A trial on run 27's placement showed the effect before the full run:

======================================= ============ ============
Figure (own clock report, slow)         run 27       trial
======================================= ============ ============
insertion delay, tree stage estimate    2.394 ns     2.264 ns
register spread, tree stage estimate    0.464 ns     0.328 ns
insertion delay, routed (limit 2.7)     2.714 ns     2.557 ns
register spread, routed (limit 0.6)     0.577 ns     0.424 ns
broadcast from the mean (limit 0.1)     0.122 ns     0.051 ns
======================================= ============ ============

The eco stage's leaf move starts again at 0.25 ns after the mean and
never feeds a leaf from a line or tap of the tree stage. In run 27 it
had hung 13 leaves on the write data taps and moved the broadcast
registers to 0.122 ns.

Antenna
=======

The run 27 net was traced through the GDS from the marker's gate, which
sits behind bank 6's ``A_BIST_ADDR[5]``, to tie-low net ``_38063_``. One
tie cell fed ``A_BIST_ADDR[0]``, ``[2]``, ``[3]`` and ``[5]`` of banks 6
and 7. The router joined three of those pins on Metal2 at the macro edge,
so their Metal2 inside the macro (34.9 um2, from the LEF's
``ANTENNAPARTIALMETALAREA``) and 10.2 um2 of route loaded one 0.20 um2
gate, a ratio of 225 against 200, while the tie's diffusion joined only
from Metal3. The router's check reads ratio 16.8 there, because it
leaves the macro's Metal2 out. Each BIST address pin now keeps a tie
cell of its own (``7979a1f``). The diode beside each SRAM clock tap
driver (``bfe2650``) rested on a wrong reading of the same marker and is
gone.

Two more nets then failed the check in the trial. Bank 1's ``A_ADDR[0]``
net came to 200.2 at Metal3 with 9.0 um2 of the macro's Metal2, its
diode joined only from Metal4, where the router read 154.7. A write
buffer input (``bank_pair1_din_buffer_51/A``) came to 200.3 at Metal5,
where the router read 199.6, short of its own pin's Metal1. The first
build of this run failed with 40 markers on 8 nets. The eco stage's
first margin rounds (``eaecf82``, ``repair_antennas -ratio_margin 36``)
added nothing, since the kit gives its metal layers a cumulative limit
only and the option scales partial ratios alone. The rounds now lower
each routing layer's cumulative limit to 128 (64% of the kit's), ahead of
the ordinary repair at the kit's limits (``192de6b``).

In this run the margin rounds added 508, 29 and 1 diodes in the eco
stage's ``func`` pass (three rounds), 32 and 1 in its ``shift`` pass, and
19, 5 and 2 in the fix stage, whose ordinary repair then added one more.
The check passes::

    antenna_strict: pass, 0 antenna markers
    antenna_strict: 884 antenna diodes taken out of alehoof_acq

and its bad case, with every diode taken out, fails as it must.

Fix stage
=========

The first build's sign-off failed three items, each left by the eco
stage's own reroute::

    fail hold/shift/fast_1p32V_m40C: -0.0007 ns (at least 0), u_ahb_slave.req$_DFFE_PN0P_/Q to u_ahb_slave.u_sync_req.stage[0]$_DFF_PN0_/D
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank_array.g_bank[1].u_sram.u_macro/A_ADDR[7] 0.7361 ns (at most 0.5952)
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.3091 ns (at most 1.2), rd_data[1]$_DFFE_PN0P_/CLK at 2.01, mean 3.319

The ``A_ADDR[7]`` net carried three antenna diodes legalised up to
300 um from the pin. In shift mode, two buffers that placement repair
put on ``scan_clk``'s branch to the ``clk_smp`` mux (``place19124``,
``load_slew19434``) made the ``clk_smp`` tree 0.49 ns later than in run
27, where the input buffer drove the mux directly, while the ``hclk`` and
``clk_rd`` trees stayed at 2.40 and 2.02 ns. The new fix stage
(``flow/fix.tcl``) reads the eco stage's final extraction in shift mode.
It puts delay cells ahead of the ``A1`` pin of a clock mux whose
registers arrive more than 0.6 ns before the mean, a buffer in front of
each SRAM input over the kit's slew limit, and a delay cell ahead of each
register pin within 0.02 ns of a hold miss, then reroutes the changed
nets with the eco stage's antenna rounds.

In this run the stage found the two muxes early (``hclk`` 0.908 ns and
``clk_rd`` 1.273 ns before the mean of 3.325 ns) and added a
``dlygate4sd1`` and a ``buf_1`` at the first and a ``dlygate4sd3`` and a
``buf_1`` at the second. Two SRAM inputs were over the slew limit (bank
1's ``A_ADDR[7]`` at 0.732 ns and bank 4's ``A_REN`` at 0.695 ns) and got a
buffer each. After the delays no register pin was within 0.02 ns of a
hold miss. 365 nets were routed again with no router violation. In
shift mode the ``hclk`` and ``clk_rd`` registers now arrive at 2.88 and
2.93 ns against 3.20 to 3.65 ns for ``clk_smp``.

Results
=======

``signoff run --record`` at ``dd54e07`` passed 29 checks and failed
``rebuilt`` alone, since ``views/`` still held run 27's views.
``f591374`` takes run 28's views and figures, and ``signoff run
--release`` at that commit on the same build gave::

    SIGNOFF PASS alehoof_acq: 31 passed; not applicable: lock, frozen, levels

Every own script and its bad case passed except the clock
report::

    insertion delay, max, ns                  2.734     <= 2.7  FAIL
        at u_bank_array.bank_word\[7\]\[49\]$_DFF_P_
    register spread, ns                       0.446     <= 0.6  pass
    broadcast offset from mean, max, ns       0.073     <= 0.1  pass

The latest register hangs on a leaf in the channel of banks 6 and 7 on a
580 um leg from ``clkbuf_6_53_0``. It stood 0.24 ns after the mean in the
first build, below the tree stage's 0.2 ns window on the estimate and the
eco stage's 0.25 ns window once routed. The antenna rounds at 64% of the
limits, which come after the eco stage's leaf move, and the fix stage
moved it to 2.724 and then 2.734 ns. The insertion delay stays in
``signoff/pending``.

A move of late leaves after the last antenna round was tried once
(``dc883eb``, run again from run 28's eco database): the fix stage moved
16 leaves whose registers stood more than 0.2 ns after the mean of the
``clk_smp`` registers onto earlier clock nets within 400 um, five of them
onto the late leaf tap. The tap's net then drove eight leaves and its
registers came later, and the clock report on the stage's extraction
read 2.804 ns at ``u_bank_array.bank_word[7][40]`` (spread 0.516 ns,
broadcast 0.076 ns, setup +0.130 ns). The change was reverted
(``8be2228``) and the build was stopped before the finish stage. A move
that keeps a tap's fanout, or a window tied to the 2.7 ns limit rather
than to the mean, has not been tried.

========================================== ================ ================
Figure                                     Run 27           Run 28
========================================== ================ ================
setup, worst (``func`` slow)               +0.136 ns        +0.138 ns
hold, worst (fast)                         +0.087 ns        +0.068 ns
``clk_smp`` insertion (limit 2.7)          2.714 ns         2.734 ns
register spread (limit 0.6)                0.577 ns         0.446 ns
broadcast from the mean (limit 0.1)        0.122 ns         0.073 ns
SRAM clock offsets, worst error            25 ps            25 ps
layer-by-layer antenna markers             12               0
shift-mode port skew (limit 1.2)           0.660 ns         passes
SRAM input slew, worst (limit 0.5952)      0.495 ns         0.533 ns
hold and delay cells                       2.32%            3.32%
standard-cell area                         746,870 um2      760,195 um2
power                                      64.68 mW         66.30 mW
IR drop, ``VDD`` / ``VSS``                 0.198 / 0.230%   0.219 / 0.220%
``rtl`` undecided compare points           257              258
========================================== ================ ================

The first build's own scripts (at ``eaecf82``) also passed the clock
report with 2.673 ns, and its sign-off failed the three items that the
fix stage now repairs. CI (``.ci/run``) passed from a fresh clone of
``dd54e07`` with an empty ``HOME`` in 12 min 23 s.
