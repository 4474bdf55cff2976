.. ==========================================================
.. r24_spares.rst    Run 24, release 1.5 with spare cells
.. ==========================================================

=============================================================
Run 24: Release 1.5, spare cells, from an empty build
=============================================================

Run 24 is ``make signoff NUM_THREADS=4 SIGNOFF_FLAGS=--record`` from an
empty build in a clean checkout at commit ``2a7c85a``. That commit adds
the spare clusters (``flow/spares.tcl``, ``flow/spare_recipe.tcl``, the
implementation plan, section 8) and the own check ``make spare-report``.
The RTL, constraints and every other flow script are release 1.4's. The
flow took 77 min to the views, detailed routing 35 min of it.

Why
===

A block that has taped out gets its next functional change on the masks
already made, in metal only. Release 1.4 held no spare cells, so no such
change could be made on it.

Spares
======

The placement stage put 32 clusters of 25 cells (800 cells, 10,219 um2)
after global placement. The spare report on the final database::

    cluster region              x_um      y_um spread_um  cells  used
    1       recombiner        1714.1     257.0      26.5     25     0
    9       bank_column_W      265.0     720.1     500.6     25     0
    19      capture            201.8     436.6      30.2     25     0
    ...
    Distance from a logic cell to the nearest cluster: median 95 um,
    95% 159 um, 99% 196 um, max 439 um over 43728 cells
    spare_report: PASS, 32 clusters

Ten clusters fall in the recombiner, ten in the control column, two in
the output region, one each in capture and the AHB region, three in the
spine and five in the bank channels. Legalisation spread the channel
clusters along their narrow strips, cluster 9 over 500 um, so a change
there would use spares some way apart. Every cluster kept its 25 cells
through repair, the tree and the eco stage, and the 64 spare
flip-flops are in the ``clk_smp`` chains (chains 0 to 5 grew from 818 or
819 flops to 829 or 830).

Results
=======

The table below compares the run with run 23 (release 1.4).

======================================= ============ ============
Figure                                  Run 23       Run 24
======================================= ============ ============
setup, worst, slow                      +0.119 ns    +0.109 ns
hold, worst, fast                       +0.070 ns    +0.066 ns
``clk_smp`` insertion                   2.539 ns     2.632 ns
register spread                         0.466 ns     0.467 ns
SRAM clock offsets, worst error         49 ps        75 ps
broadcast registers from the mean       0.035 ns     0.059 ns
hold and delay cells                    2.83%        2.95%
standard-cell area                      735,231 um2  751,120 um2
wire length                             2.72 m       2.82 m
power                                   63.41 mW     65.67 mW
static IR drop, worst rail              0.205%       0.207%
======================================= ============ ============

Every target still holds. The growth of 15,889 um2 is the spares'
10,219 um2 and 5,670 um2 of repair, tree and hold cells around them.

Sign-off
========

``signoff run`` passed 28 checks and failed one, ``rebuilt``: the
committed Liberty views were release 1.4's, and the new placement moves
the ports' timing (``adc_hi_valid`` setup 0.455 ns against 0.651 ns at
the fast corner). The LEF is unchanged. Commit ``037b7b6`` takes the
run's views and recorded figures, and differs from ``2a7c85a`` in no
file that the build reads. ``signoff run signoff/alehoof_acq.toml
--release`` on the same build at that commit gave::

    PASS  rebuilt      5 of 5 items passed
    PASS  drc          3 of 3 items passed, 642 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       18 of 18 items passed
    SIGNOFF PASS alehoof_acq: 30 passed; not applicable: lock, frozen, levels, faults

The block carries no metal fill, so the density rules are left to the
chip's fill (the integration notes, section 11).

Every own script passed on the final database except one.
``make spare-report-bad`` did not run: the database refused to destroy
the dont_touch spare that the bad case takes out (``ODB-0362``), and the
target failed, as it must when the check did not run. Commit ``8784be3``
lifts dont_touch first. On run 24's database the fixed bad case then
failed as it must (``spare_report: cluster 5 holds 2 sg13g2_nand2_1 of
3``).
