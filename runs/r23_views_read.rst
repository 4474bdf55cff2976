.. ==========================================================
.. r23_views_read.rst    Run 23, the hand-off views read alone
.. ==========================================================

==============================================================
Run 23: Release 1.4 from an empty build, views read alone
==============================================================

Run 23 is ``make signoff NUM_THREADS=4 SIGNOFF_FLAGS=--record`` from an
empty build in a clean checkout at commit ``9064650``, one commit for
every stage, the sign-off run and the own scripts. ``9064650`` adds the
own check ``make views-read`` (``scripts/views_read.tcl``) and its
bad-input run to ``make own-checks``; no flow script, constraint or RTL
file changed since run 22 (``runs/r22_release.rst``). The flow took
77 min to the views (detailed routing about 33 min, eco stage about
14 min in each mode, from the databases' times).

Why
===

The hand-off SDC is written so that an integrator can read it with the
netlist, the SPEF and the kit's Liberty alone. Until this run that read
was made once by hand, at the slow corner only, and its figures stood in
``doc/integration.rst`` without a script that makes them. Views written
with both corners in one session give the fast model the slow delays
and hide hold misses, so the fast corner is the one that needs the read.

Layout
======

The final DEF and netlist (``8_final.def``, ``8_final.v``) are
byte-equal to run 22's. The final GDS differs from run 22's only in its
date records: KLayout's layout comparison of the two found them equal
(270 cells each). The SPEF files differ only in their ``*DATE`` line, and
the LEF, the four Liberty models and the two SDC files are byte-equal.
Every flow figure is therefore run 22's, and ``runs/signoff.csv``,
renewed by this run, is byte-equal to run 22's.

Views read alone
================

``make views-read``, inside the same ``make signoff``, read the views in
OpenSTA, one session per corner and mode, with the final netlist, the
corner's SPEF, the mode's SDC and the kit's Liberty of the corner::

    views_read: func slow setup +0.119 ns, hold +0.285 ns
    views_read: func fast setup +3.060 ns, hold +0.089 ns
    views_read: shift slow setup +24.728 ns, hold +0.285 ns
    views_read: shift fast setup +27.088 ns, hold +0.064 ns

The worst hold path in ``shift`` at the fast corner is the one that
sign-off reports (``rd_data[27]`` to ``scan_out[7]``, data arrival
1.357 ns), but sign-off gives it +0.070 ns. The port delays name a
register at the mean clock arrival as their reference pin. The written
SDC keeps the register found at the slow corner
(``u_interp_lo.pair_even[70]``, 1.24 ns at the fast corner), while
sign-off, which sources the constraints in each session, finds
``u_interp_hi.pair_even[11]`` (1.237 ns) at the fast corner's mean. The
6 ps are that difference. ``doc/integration.rst`` (sections 2 and 11)
states it for the integrator.

``make views-read-bad`` cuts the period of ``clk_smp`` from 8.510 to
4.000 ns in a copy of the ``func`` SDC and reads it at the slow corner::

    views_read: func slow setup -4.391 ns, hold +0.285 ns
    views_read: FAIL, func slow setup slack -4.391 ns
    views-read-bad: the read failed with clk_smp at 4 ns, as it must

Sign-off
========

The sign-off run inside ``make signoff`` gave::

    SIGNOFF PASS alehoof_acq: 29 passed; not applicable: lock, frozen, levels, faults, record

with setup slack +0.119 ns and hold slack +0.070 ns over both modes and
corners, 735,231 um2 of standard cells, 63.41 mW and 2.72 m of wire, as
in run 22. ``rtl`` again notes 252 of 17,867 compare points that rest on
20,000 random cycles rather than proof.

``signoff run signoff/alehoof_acq.toml --release -j 8`` on the same
build and commit, with an output folder of its own, gave::

    SIGNOFF PASS alehoof_acq: 30 passed; not applicable: lock, frozen, levels, faults

with the notes that the kit's extra rules were not run for a release of
over 10,000 cells and that density was not checked (the block carries no
metal fill; ``doc/integration.rst``, section 11).

Own scripts
===========

``make own-checks``, inside the same ``make signoff``, passed on the
final database with its extracted SPEF, and each bad-input run failed as
it must:

================================ ===================================== ========================================
Script                           Result                                Bad input, failed as it must
================================ ===================================== ========================================
clock report, slow ``clk_smp``   pass: insertion 2.539 ns, spread      bank 0's clock pin on a register leaf
                                 0.466 ns, SRAM offsets within 49 ps,
                                 broadcast 0.035 ns, hold and delay
                                 cells 2.833%
clock report, ``shift``          pass: ``scan_clk`` spread 0.010,
                                 0.466 and 0.035 ns under the muxes
clock report, fast ``clk_smp``   pass (figures not judged)
scan shift                       pass: 8 chains, 1,670 shift cycles    two chain links swapped
four-state simulation            pass                                  ``hresetn`` never asserted
capture latency                  pass: 3 and 4 cycles, limit 5
floorplan check                  pass                                  a rotated bank and a moved pin
antenna check by layer           pass: 0 markers                       297 diodes taken out: 476 markers
views read alone                 pass: figures above                   ``clk_smp`` cut to 4 ns
================================ ===================================== ========================================

Run 23 signs off release 1.4 at ``9064650``.
