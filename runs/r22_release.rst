.. ==========================================================
.. r22_release.rst    Run 22, release 1.3 from an empty build
.. ==========================================================

=========================================
Run 22: Release 1.3 from an empty build
=========================================

Run 22 is ``make signoff NUM_THREADS=4 SIGNOFF_FLAGS=--record`` from an
empty build in a clean checkout at commit ``928f118``, one commit for
every stage, the sign-off run and the own scripts. ``928f118`` holds
the eco stage of ``a0347e4``, which repairs SRAM pins to the flow's
targets (run 21, ``runs/r21_sram_margin.rst``), and the views of run 21.
The flow took 67 min to the views (detailed routing 31.9 min, eco stage
11.0 min in ``func`` and 10.9 min in ``shift``).

Layout
======

The final DEF and netlist (``8_final.def``, ``8_final.v``) are
byte-equal to run 21's, and sign-off's ``rebuilt`` check found the views
equal to those committed from run 21. The flow's figures are therefore
run 21's: setup +0.119 ns at the slow corner and hold +0.089 ns at the
fast corner in ``func``, hold +0.070 ns at the fast corner in ``shift``,
worst SRAM input slew 0.435 ns (target 0.45, kit 0.5952) and output
load 39.76 fF (target 50, kit 64), 0 router violations, 0 antenna nets
and 0 unrouted nets. The worst paths of the flow's own timing on the
final database (one session a mode and corner, extracted SPEF)::

    func  setup slow  +0.12 ns  u_interp_lo.g_pair[3].g_two.sample_far[0] -> u_interp_lo.pair_even[75]
    func  hold  fast  +0.09 ns  u_bank_array.g_bank[0].u_sram.write_data[14] -> u_capture.hi_even[18]
    shift setup slow +24.73 ns  rd_ready -> rd_data[2]
    shift hold  fast  +0.07 ns  rd_data[27] -> scan_out[7]

Sign-off
========

The sign-off run inside ``make signoff`` gave::

    SIGNOFF PASS alehoof_acq: 29 passed; not applicable: lock, frozen, levels, faults, record

with setup slack +0.119 ns and hold slack +0.070 ns over both modes and
corners, 735,231 um2 of standard cells, 63.41 mW and 2.72 m of wire
(``runs/signoff.csv``, renewed by this run). ``electrical`` passed with
every SRAM pin within the kit's limits, and the static drop was 0.191%
on ``VDD`` and 0.205% on ``VSS`` (run 19: 0.187% and 0.193%; the worst
points lie beside bank 1's new ``A_WEN`` buffer). ``drc`` passed in
1,369 s. ``lock`` is not applicable in the clean checkout, which has no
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
================================ ===================================== ========================================

A later command in the same checkout, ``make picture`` for the routed
picture with ``NUM_THREADS=2``, changed the thread setting of the tree
stage, so it ran the tree stage again and started detailed routing in
this build while the antenna check and the ``--release`` run were still
going. It was stopped inside detailed routing. The tree and
global-routing databases that it rewrote (``5_1_cts_tree.odb``,
``5_cts.odb``, ``6_groute.odb``) are byte-equal to the ones that run 21
holds; ``7_route.odb`` and every later file were not touched, and the
checks still running read only the final database, GDS and views. Its
logs of the tree stage and of routing replaced the run's own, and the
routing figures above come from the run's log read before that. The
picture was then drawn by calling ``scripts/layout_picture.tcl``
directly.

Run 22 signs off release 1.3 at ``928f118``.
