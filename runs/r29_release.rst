.. ==========================================================
.. r29_release.rst    Run 29, release 1.7, late branch moved
.. ==========================================================

==================================================================
Run 29: Release 1.7, late branch of the register tree on a tap feed
==================================================================

Run 29 finishes the layout of release 1.7 that run 28 left with one
target open, the ``clk_smp`` insertion delay (2.734 ns against 2.7). It
starts from run 28's eco database: the fix stage and every stage after
it ran at ``b4901f1`` on run 28's ``7_eco.odb`` (the same file, MD5
``8ac854c9``), in a clean checkout whose build folder held run 28's
stages up to the eco stage. RTL, constraints and every stage up to the
eco stage are run 28's (``runs/r28_release.rst``).

Cause
=====

The latest registers of run 28 hung below ``clkbuf_7_107``, in the
channel of banks 6 and 7.
That buffer hangs on a 578 um leg from ``clkbuf_6_53_0`` at 1738, 871 um.
Traced stage by stage on the databases of run 28 (own script, slow
corner, extracted SPEF of each stage):

========================================== ========== ========== ==========
Arrival at                                 route      eco        fix
========================================== ========== ========== ==========
``clkbuf_6_53_0`` output                   2.314 ns   2.331 ns   2.341 ns
``clkbuf_7_107`` input, end of the leg     2.354 ns   2.401 ns   2.412 ns
``clkbuf_7_107`` output                    2.521 ns   2.588 ns   2.599 ns
``u_bank_array.bank_word[7][49]``          2.654 ns   2.724 ns   2.734 ns
========================================== ========== ========== ==========

The leg's wire delay grew from 40 to 70 ps in the eco stage, and the
slower edge added 20 ps in ``clkbuf_7_107``. Its extracted resistance
rose from 646 to 968 ohm: the antenna rounds' reroute gave it Metal2 for
68 um (35 um before) and 12 Via4 cuts (4 before), with no diode and no
change of pins. The tree above the leg also came about 17 ps later. The
eco stage's leaf move comes before those rounds, so no stage saw it.

Late branches
=============

The fix stage (``b4901f1``) now finds each buffer of the register tree
whose registers all arrive more than 0.23 ns after the mean, on the eco
stage's extraction in ``shift`` mode. A branch within 150 um of a late
leaf tap is fed from the net ahead of that tap's driver, where the tap's delay
cells end at about the mean. The new driver is one of the tree builder's
dummy loads below the branch, a placed buffer whose output is free, and
takes the master no wider than its own that brings the branch's registers
nearest the mean::

    branch clkbuf_7_47__f_clk_smp_spine_2_out19283       23 registers +0.240 ns, no late leaf tap within 150 um
    branch clkbuf_7_107__f_clk_smp_spine_2_out19283      26 registers +0.275 ns, dummy load clkload235 53 um away as sg13g2_buf_8 from clk_smp_ltap_0_driver, now +0.051 ns (sg13g2_buf_1 +0.106, sg13g2_buf_2 +0.060, sg13g2_buf_4 +0.061, sg13g2_buf_8 +0.051)

The stage rerouted 369 nets, four more than in run 28 (the feed, the new
branch net, the leg and the dummy's old leaf net). Its antenna rounds at
64% of the limits added 19, 6 and 2 diodes, and none was left at the
kit's limits. The branch behind ``clkbuf_7_47`` in the channel of banks
2 and 3 has no tap within reach; it stays 0.24 ns after the mean.

Three trials came before, each from run 28's eco database, and none
reached the finish stage:

- a new ``sg13g2_buf_16`` beside ``clkbuf_7_107``, fed from the same tap
  net and sized to ``sg13g2_buf_8``: legalisation pushed the routed
  cells of the full channel along the row, 458 nets were rerouted, and
  the net of ``u_bank_array.bank_word[6][58]`` (an inverter pushed
  42 um, and a scan input in the channel of banks 4 and 5) failed the
  antenna check at Metal5 (ratio 269) through four rounds, each of which
  legalised its one diode 240 um from the pin;
- a new driver behind delay cells from the nearest macro or late leaf
  tap trunk, for both late branches: 690 nets were rerouted and the same
  net failed the same way;
- the same with every routed cell locked in legalisation: the new cells
  went up to 268 um from their places (the branch driver of
  ``clkbuf_7_107`` 227 um, an SRAM pin buffer 265 um), and the run was
  stopped before routing.

Results
=======

``signoff run --record`` at ``b4901f1``, with run 29's views copied into
``views/``, gave::

    SIGNOFF PASS alehoof_acq: 30 passed; not applicable: lock, frozen, levels, record

``7753fb4`` takes those views and figures, and ``signoff run --release``
at that commit on the same build gave::

    SIGNOFF PASS alehoof_acq: 31 passed; not applicable: lock, frozen, levels

``make own-checks``
on the same build passed every own script, and each bad case failed as
it must. The clock report::

    insertion delay, max, ns                  2.691     <= 2.7  pass
        at u_bank_array.bank_word\[3\]\[42\]$_DFF_P_
    register spread, ns                       0.403     <= 0.6  pass
    broadcast offset from mean, max, ns       0.070     <= 0.1  pass

The latest registers are now those below ``clkbuf_7_47``, which the fix
stage reported and could not move. They leave 9 ps of the target.

========================================== ================ ================
Figure                                     Run 28           Run 29
========================================== ================ ================
setup, worst (``func`` slow)               +0.138 ns        +0.130 ns
hold, worst (fast)                         +0.068 ns        +0.046 ns
``clk_smp`` insertion (limit 2.7)          2.734 ns         2.691 ns
register spread (limit 0.6)                0.446 ns         0.403 ns
mean register arrival                      2.452 ns         2.449 ns
broadcast from the mean (limit 0.1)        0.073 ns         0.070 ns
SRAM clock offsets, worst error            25 ps            23 ps
layer-by-layer antenna markers             0                0
shift-mode port skew (limit 1.2)           0.473 ns         0.426 ns
SRAM input slew, worst (limit 0.5952)      0.533 ns         0.534 ns
hold and delay cells                       3.32%            3.32%
standard-cell area                         760,195 um2      760,195 um2
power                                      66.30 mW         66.28 mW
IR drop, ``VDD`` / ``VSS``                 0.219 / 0.220%   0.219 / 0.220%
``rtl`` undecided compare points           258              258
========================================== ================ ================

The worst hold path is now ``u_bank_array.bank_word[6][53]`` to the scan
input of ``u_bank_array.bank_word[7][53]`` at the fast corner in both
modes. The first register sits on the moved branch and the second does
not, so the launch came earlier. The worst capacitance at the slow corner
is ``place17830/X``, at 577.9 fF of 600, on a 2.6 mm net that run 28
also carried, at 537.7 fF. Its route changed in the fix stage's reroute.
The SRAM output load stays 41.63 fF at ``u_segment_table``'s
``A_DOUT[42]``.

The views read alone in OpenSTA (``make views-read``) gave ``func`` setup
+0.130 ns (slow) and hold +0.046 ns (fast), and ``shift`` hold +0.046 ns
(fast). Its bad case read -4.380 ns. The layer-by-layer antenna check
found 0 markers with 884 diodes, and 860 markers without them.

CI (``.ci/run``) passed from a fresh clone of ``7753fb4`` with an empty
``HOME`` in 17 min 27 s, beside the ``--release`` run on the same
machine.
