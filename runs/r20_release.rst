.. ==========================================================
.. r20_release.rst    Run 20, release 1.2 from an empty build
.. ==========================================================

=========================================
Run 20: Release 1.2 from an empty build
=========================================

Run 20 is ``make signoff NUM_THREADS=4 SIGNOFF_FLAGS=--record`` from an
empty build in a clean checkout at commit ``b5f8a59``, one commit for
every stage, the sign-off run and the own scripts. ``b5f8a59`` differs
from run 19's ``fa287db`` only in documents, the committed views of
run 19, the emptied pending list and the antenna check's script and make
target; no stage input differs. The flow took 85 min to the views (detailed routing
37.1 min, eco stage 15.4 min in ``func`` and 14.9 min in ``shift``).

Layout
======

The final DEF and netlist (``8_final.def``, ``8_final.v``) are
byte-equal to run 19's, and sign-off's ``rebuilt`` check found the views
equal to those committed from run 19. The flow's figures are therefore
run 19's: setup +0.111 ns at the slow corner and hold +0.084 ns at the
fast corner in ``func``, hold +0.070 ns at the fast corner in ``shift``,
worst SRAM input slew 0.480 ns and output load 39.76 fF, 0 router
violations, 0 antenna nets and 0 unrouted nets.

Sign-off
========

The sign-off run inside ``make signoff`` gave::

    SIGNOFF PASS alehoof_acq: 29 passed; not applicable: lock, frozen, levels, faults, record

The figures that it recorded are run 19's to the last digit
(``runs/signoff.csv`` is unchanged by this run): setup slack +0.111 ns
and hold slack +0.070 ns over both modes and corners, 735,119 um2 of
standard cells, 63.41 mW and 2.72 m of wire. ``drc`` passed in
1,871 s. ``lock`` is not applicable in the clean checkout, which has no
locked limits beside it to compare with.

``signoff run signoff/alehoof_acq.toml --release -j 8`` on the same
build and commit, with an output folder of its own, gave::

    SIGNOFF PASS alehoof_acq: 30 passed; not applicable: lock, frozen, levels, faults

with the note that the kit's extra rules were not run for a release of
over 10,000 cells.

Own scripts
===========

``make own-checks``, inside the same ``make signoff``, passed on the
final database with its extracted SPEF, and each bad-input run failed as
it must:

================================ ===================================== ========================================
Script                           Result                                Bad input, failed as it must
================================ ===================================== ========================================
clock report, slow ``clk_smp``   pass: insertion 2.552 ns, spread      bank 0's clock pin on a register leaf
                                 0.470 ns, SRAM offsets within 42 ps,
                                 broadcast 0.040 ns, hold and delay
                                 cells 2.822%
clock report, ``shift``          pass: ``scan_clk`` spread 0.010,
                                 0.470 and 0.033 ns under the muxes
clock report, fast ``clk_smp``   pass (figures not judged)
scan shift                       pass: 8 chains, 1,670 shift cycles    two chain links swapped
four-state simulation            pass                                  ``hresetn`` never asserted
capture latency                  pass: 3 and 4 cycles, limit 5
floorplan check                  pass                                  a rotated bank and a moved pin
antenna check by layer           pass: 0 markers                       294 diodes taken out: 520 markers
================================ ===================================== ========================================

Run 20 signs off release 1.2 at ``b5f8a59``.
