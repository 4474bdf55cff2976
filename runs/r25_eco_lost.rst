.. ==========================================================
.. r25_eco_lost.rst    Run 25, first STATUS.LOST ECO
.. ==========================================================

=================================================================
Run 25: STATUS.LOST made on the spares of run 24, metal only
=================================================================

Run 25 is the first run of the ECO stage (``eco/lost/eco.tcl``) and of
the ECO's sign-off, on a copy of run 24's build: ``make eco-build`` and
then ``make signoff`` at commit ``b5578c3`` with its later Makefile fix
``42074b9``, in a working tree whose ``views/`` were still release
1.4's.

ECO stage
=========

The script found the nets through their registers and took cluster 1,
106 um from the mean place of the joined pins::

    eco: STATUS decode _19825_ at _59731_/B2
    eco: cluster 01, 106 um from the joined pins at 1666 345 um
    eco: spares used: spare_c01_sdfrbpq_1_1 spare_c01_inv_1_0
         spare_c01_nor2_1_0 spare_c01_nand2_1_1 spare_c01_nand2_1_2
         spare_c01_nor2_1_2 spare_c01_mux2_1_0 spare_c01_a21oi_1_1
         spare_c01_inv_1_3
    eco: 21 nets to route

The incremental global route and the detailed route took 5.7 min and
left no router violation, no antenna violation and no unrouted net. The
flow's timing of the patched layout equals run 24's: setup +0.109 ns at
the slow corner and hold +0.065 ns at the fast one in ``func``.
``make gds-base-layers`` found every base layer equal, and the
differences only on Metal1 to Metal5 and Via1 to Via4 (Metal3
199 um2 and Metal4 162 um2 of XOR, the most).

Sign-off
========

``rtl`` passed against the patched RTL (252 of 17,870 compare points on
random cycles, as in the base), ``frozen`` passed on placement, base
layers, clock tree, ports, pins and outline, and ``slack``, ``lvs``,
``drc``, ``bench``, ``coverage`` and ``mutants`` passed, 28 checks in
all. Four checks failed:

* ``equiv`` and ``gatesim``: the ECO's make had synthesised the base
  RTL, because it took ``RTL_FILES`` from the environment of the base's
  make (``?=``), so the synthesised netlist lacked the flag (``1 of 5085
  registers' next states differ ... reg_rdata[2]``, and the ``lost`` run
  failed on it). Commit ``80aa609`` reads the list from the ECO's
  ``design.json`` alone. After synthesis of the patched copy (5,086
  registers), ``equiv`` passed 6 of 6 in 21 s and ``gatesim`` 24 of 24.
* ``rebuilt``: the working tree's views were release 1.4's. The views of
  run 24, committed in ``037b7b6``, differ from this run's ECO views only
  in the fifth decimal of a few entries.
* ``record``: ``runs/signoff.csv`` held no figures of the ECO's
  configuration yet, since this run was not made with ``--record``.

Every own script passed on the ECO database, the layer comparison with
the base and its bad case among them, and the spare report named the
nine spares of cluster 1 in use. Five faults planted in the new logic
(``signoff/alehoof_acq_eco.toml``) each failed the bench (``faults``, 5
of 5, run on this build after the fact). Run 26 repeats the whole chain
from an empty build.
