.. ==========================================================
.. r26_release.rst    Run 26, release 1.6 from an empty build
.. ==========================================================

===================================================================
Run 26: Release 1.6, STATUS.LOST in metal only, from an empty build
===================================================================

Run 26 is ``make signoff NUM_THREADS=4 SIGNOFF_FLAGS=--record`` from an
empty build in a clean checkout at commit ``8784be3``. The one make
rebuilt the release 1.5 base to GDS in ``build/alehoof_acq/``, applied
``eco/lost/`` to a copy of the sources, synthesised the copy, made the
change on the base's routed database in ``build/alehoof_acq_eco/``,
wrote its GDS and views, signed it off with
``signoff/alehoof_acq_eco.toml`` and ran every own script on it. The
base took 75 min to GDS, and the ECO stage 5 min.

Base
====

The base's final DEF, netlist and synthesised netlist are byte-equal to
run 24's, and its figures are run 24's (``runs/r24_spares.rst``).

ECO stage
=========

The stage did what it did in run 25 (``runs/r25_eco_lost.rst``), and
the ECO's DEF is byte-equal to run 25's::

    eco: STATUS decode _19825_ at _59731_/B2
    eco: cluster 01, 106 um from the joined pins at 1666 345 um
    eco: spares used: spare_c01_sdfrbpq_1_1 spare_c01_inv_1_0 ...
    eco: 21 nets to route
    antenna nets 0, router violations 0, unrouted nets 0

The table below compares the ECO database with its base.

============================================ ============ ============
Figure                                       Base         ECO
============================================ ============ ============
setup, worst, slow (sign-off)                +0.109 ns    +0.109 ns
hold, worst, fast (sign-off)                 +0.066 ns    +0.066 ns
``clk_smp`` insertion                        2.632 ns     2.632 ns
register spread                              0.467 ns     0.467 ns
SRAM clock offsets, worst error              75 ps        75 ps
broadcast registers from the mean            0.059 ns     0.059 ns
hold and delay cells                         2.95%        2.95%
wire length                                  2,815,258 um 2,816,288 um
vias                                         294,863      294,924
power                                        65.67 mW     65.67 mW
spares in use                                0            9
cells added, moved or resized                \-           0
============================================ ============ ============

The new paths have room at every corner: the flag's D has +2.318 ns of
setup at the slow corner and +0.312 ns of hold at the fast one, and bit
2 of the read data +1.898 ns and +0.246 ns (sign-off's timing of
``func``).

Sign-off
========

``signoff run`` gave::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 252 of 17870 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1407 s
    SIGNOFF PASS alehoof_acq_eco: 30 passed; not applicable: lock, levels, faults, record

``record`` wrote the ECO's first figures to ``runs/signoff.csv``, and
``faults`` had no entry at ``8784be3``.

Own scripts
===========

Every own script passed on the ECO database, and each bad case failed as
it must:

======================== ================================================
Script                   Result on the ECO database
======================== ================================================
``clock-report``         pass, figures as the base's (table above)
``scan-shift``           pass, chains 0 to 5 of 829 or 830 flops with the
                         used spare flip-flop in its chain
``fourstate``            pass, on the patched RTL
``capture_latency.sh``   3 (low band) and 4 (high band) cycles, on the
                         patched RTL
``check-floorplan``      pass, on the base's placed database
``spare-report``         pass, nine spares of cluster 1 in use, the other
                         31 clusters complete
``antenna-strict``       pass, 0 antenna markers
``views-read``           ``func`` +0.109 / +0.066 ns, ``shift`` hold
                         +0.061 ns at the fast corner
``gds-base-layers``      pass, every base layer equal; XOR only on
                         Metal1 to Metal5 and Via1 to Via4
======================== ================================================

The layer comparison with the base printed::

    Metal1.drawing           8/0   metal     ...      27        6.617  changed
    Metal2.drawing          10/0   metal     ...     608      112.500  changed
    Metal3.drawing          30/0   metal     ...     287      198.972  changed
    Metal4.drawing          50/0   metal     ...      78      162.007  changed
    Metal5.drawing          67/0   metal     ...      14       41.884  changed
    gds_base_layers: PASS, every base layer matches
    gds-base-layers-bad: the check failed the layout with one cell moved by one site, as it must

Via1 to Via4 changed as well (84, 117, 32 and 8 XOR shapes), and no
other layer.

Release
=======

Commit ``2ed3b39`` adds the run's recorded figures and the five
faults of the new logic to ``signoff/alehoof_acq_eco.toml``, and
differs from ``8784be3`` in no file that the build reads.
``signoff run signoff/alehoof_acq_eco.toml --release`` at that commit,
on the same build, gave::

    PASS  frozen       7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       5 of 5 items passed, 218 s
    PASS  record       18 of 18 items passed
    SIGNOFF PASS alehoof_acq_eco: 32 passed; not applicable: lock, levels

The block carries no metal fill, so density is left to the chip's fill.
Release 1.6 is tagged ``v1.6`` at ``2ed3b39``.
