.. ==========================================================
.. r27_release.rst    Run 27, release 1.7 laid out from RTL
.. ==========================================================

=====================================================================
Run 27: Release 1.7, bridge fields without reset and hresetn timed
=====================================================================

Run 27 builds release 1.7 from RTL: ``STATUS.LOST`` taken into ``rtl/``
from ``eco/lost/``, and the AHB bridge change below. It began as ``make
signoff NUM_THREADS=4 SIGNOFF_FLAGS=--record`` from an empty build in a
clean checkout at commit ``9559066``. After two fixes to the eco stage
the checkout was moved to ``6054fec`` and the eco stage and everything
after it ran again on the same routed database, then ``signoff run
--record`` and the own scripts. Its synthesised netlist and its placed,
tree and routed databases are byte-equal to those of a second build of
the same sources. The release is
not signed off: three targets of the own scripts are open.

Bridge fields and resets
========================

An AHB read of ``SLOT_CFG`` met by ``rst_smp_n`` could end with OKAY and
read data 0. In ``rtl/ahb_slave.sv`` the ``clk_smp`` process cleared
``response_rdata`` and ``response_err`` on ``rst_smp_n``. An acknowledge
that had already passed the first stage of the ``hclk`` synchroniser
still reached ``H_WAIT_ACK``, where ``smp_up_seen`` still read 1 for two
more cycles, so the ``hclk`` side loaded the cleared fields and ended the
access with OKAY. A refused write to ``STATUS`` ended with OKAY the same
way.

The request fields had the mirror fault. ``bridge_write``,
``bridge_addr`` and ``bridge_wdata`` were cleared by ``hresetn`` while
``clk_smp`` might be loading them behind a ``req`` that it had already
seen. In silicon the clear reaches the 45 loading flip-flops at different
times, so an edge inside that spread can load a write with only some
address and data bits cleared, and a coefficient write can become a
``CTRL`` write. Zero-delay simulation clears all bits at once and can't
show this.

Both sets of fields now have no reset. The request fields are loaded only
at ``take`` and the response fields only at the register file's
acknowledge, and each is read in the other domain only behind the
handshake that follows its load. A reset of either domain therefore never
changes a field that the other domain may sample, which is what the two
``qualified`` crossing reasons state. For the request, ``req`` may still
fall with ``hresetn``. The ``clk_smp`` side then loads either nothing or
the whole request that ``take`` issued. It sees the old ``req`` for at
most three ``clk_smp`` edges after the 8.0 ns crossing bound, while a new
``take`` comes no earlier than two ``hclk`` cycles after a release, and
the reset lasts at least 320 ns. Either the write that was issued acts,
or nothing does. The FIFO pointers and the LAST toggle, the other
crossings, already restart with their own domain's reset behind the
alive flags, and need no change.

The ``reset_sweep`` run now sweeps ``rst_smp_n`` in 81 steps of 2 ns
across a ``SLOT_CFG`` read, a ``POST_CFG`` read and a ``STATUS`` write.
With the slave of commit ``f42ed6c`` it failed::

    ERROR [reset_sweep] read SLOT_CFG step 40, rst_smp_n at 51 ns from the address phase: OKAY with 0x00000000, ERROR or OKAY with 0x00000005 expected
    ERROR [reset_sweep] read POST_CFG step 40, rst_smp_n at 51 ns from the address phase: OKAY with 0x00000000, ERROR or OKAY with 0x00000003 expected
    ERROR [reset_sweep] write STATUS step 44, rst_smp_n at 59 ns from the address phase: OKAY, ERROR expected

With the new slave every step passes: 41 reads ended with ERROR and 40
with OKAY and the written value, for each register, and all 81
``STATUS`` writes with ERROR (seed 1). The fault
``response_fields_cleared_by_rst_smp_n`` puts the reset back, and the
bench fails on it.

hresetn release
===============

The address-phase capture registers (``captured``, ``captured_addr``,
``captured_write``, ``captured_size``, 17 flip-flops) are cleared by the
``hresetn`` pin itself, but ``constraints/func/resets.sdc`` bounded
``hresetn`` only with an unclocked ``set_max_delay 8.0`` and cut its
hold, so recovery and removal against ``hclk`` were never checked.
``hresetn`` now has the AHB input delay (0 to 5.0 ns against ``hclk``,
``constraints/func/ahb.sdc``) and a ``[[timing.port]]`` budget, and the
unclocked bound and hold cut apply to its ``reset_sync`` chain alone.

The release is checked for recovery and removal against ``hclk`` at the
17 registers in sign-off's ``slack``. The worst removal slack is
+0.177 ns at the fast corner and +0.567 ns at the slow one (sign-off's
reports). The bound to the synchroniser counts the input delay inside
it, as STA measures a path from an input port with an input delay, and
has +1.41 ns at the slow corner.

Build
=====

The build began from an empty folder at ``9559066``. Synthesis gave
31,521 logic cells (5,086 registers), and placement +0.322 ns of setup
with no overflow. The tree stage stopped once::

    Error: cts.tcl, 491 cts: clk_smp_gates_out20002 drives 9 lines, more than 8

The clock gates fell into six regions this time, and with the three
write data taps the gate root had nine lines. The taps now take a root of
their own when the gate root has no room (``9559066``). Routing then took
45 min with 0 violations and 0 antenna nets.

The first pass through the eco stage and sign-off gave 30 passed checks
(``rebuilt`` and ``record`` failed on release 1.6's views and figures),
but two own scripts failed::

    insertion delay, max, ns                  2.789     <= 2.7  FAIL
        at u_bank_array.bank_word\[6\]\[27\]$_DFF_P_
    register spread, ns                       0.653     <= 0.6  FAIL
    antenna_strict: FAIL, 12 antenna markers

The read data registers of banks 6 and 7 stood 0.43 ns after the mean
register arrival. Their leaves hang behind two repeaters (``wire20005``,
``wire20004``) that the tree builder put on a long leaf net, and the
tree stage had already reported them 0.307 ns late with no clock net
nearby. The eco stage's leaf move, written for broadcast registers, now
also takes any register more than a window after the mean and feeds its
leaf from an earlier clock net within reach. Three eco passes were run on
the same routed database:

===================================== ========== ========== ==========
Figure (own clock report, slow)       no move    from 0.25  from 0.15
===================================== ========== ========== ==========
leaves moved                          1          3          23
insertion delay, max (limit 2.7)      2.789 ns   2.713 ns   2.714 ns
register spread (limit 0.6)           0.653 ns   0.578 ns   0.577 ns
broadcast from the mean (limit 0.1)   0.058 ns   not read   0.122 ns
===================================== ========== ========== ==========

The worst leaf was fed from a leaf net 0.213 ns earlier on the extracted
estimate, and stood 0.358 ns after the mean once routed. From 0.15 ns the
stage also hung 13 leaves on the write data tap nets, whose broadcast
registers then arrived up to 0.122 ns from the mean. The last column is
the committed flow (``6054fec``) and the release's database. Both misses
are in ``signoff/pending``. A fourth pass from 0.25 ns, with leaf nets
and tap nets kept out of the feeds, found no other clock net within the
400 um reach of the three late leaves (0.411 to 0.424 ns late) and was
stopped there. The next fix must rebalance the tree above them, for
example by taking the two repeaters off their leaf net.

The layer-by-layer antenna check flags one net at a gate inside bank 6's
outline (1341.9, 1129.7 um), with a ratio of 225 at Metal2 and a diode
joined only from Metal3::

    antenna_strict: Ant.b_Metal2          2 markers
    ...
    antenna_strict: FAIL, 12 antenna markers

A diode beside each SRAM clock tap driver (``bfe2650``) left the figure
unchanged, so the net is not the clock tap net of banks 6 and 7. The net
is not yet found, and the check stays in ``signoff/pending``.

Sign-off
========

``signoff run --record`` on the final database gave 29 passed checks
and failed ``rebuilt`` alone, since ``views/`` still held release 1.6's
views::

    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 257 of 17870 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1502 s
    PASS  faults       6 of 6 items passed, 190 s
    SIGNOFF FAIL alehoof_acq (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, record

``2758041`` commits the views and the recorded figures. At that commit ``signoff run
--release`` on the same build gave::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 226 s
    SIGNOFF PASS alehoof_acq: 31 passed; not applicable: lock, frozen, levels

The table below compares the release with release 1.6 (run 26).

======================================== ================== ====================
Figure                                   Run 26             Run 27
======================================== ================== ====================
setup, worst, slow                       +0.109 ns          +0.136 ns
hold, worst, fast                        +0.066 ns          +0.087 ns
``hresetn`` recovery / removal           not timed          +1.412 / +0.177 ns
``clk_smp`` insertion (limit 2.7)        2.632 ns           2.714 ns
register spread (limit 0.6)              0.467 ns           0.577 ns
SRAM clock offsets, worst error          75 ps              25 ps
broadcast from the mean (limit 0.1)      0.059 ns           0.122 ns
hold and delay cells                     2.95%              2.32%
standard-cell area                       751,120 um2        746,870 um2
power                                    65.67 mW           64.68 mW
IR drop, ``VDD`` / ``VSS``               0.206 / 0.207%     0.198 / 0.230%
logic cells after synthesis              31,655             31,521
``rtl`` undecided compare points         252                257
======================================== ================== ====================

Own scripts
===========

Scan shift through all eight chains, the four-state simulation, capture
latency (3 and 4 cycles), the floorplan check, the spare report (32
clusters, all free; a logic cell at most 427 um from a cluster, median
97 um) and the views read alone in OpenSTA passed, and each bad case
failed as it must. The clock report and the antenna check by layer
failed as given above. Cluster 10 is spread over 630 um of a bank
channel.

Not run
=======

The kit's density rules were not run, as the block carries no fill.
