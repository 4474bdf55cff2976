.. ==========================================================
.. eco.rst    Metal-only changes on alehoof_acq
.. ==========================================================

=====================================
Alehoof-ACQ Metal-Only Changes
=====================================

1 Design
========

From release 1.5 the block carries 32 clusters of spare cells (the
Implementation Plan, section 8). A functional change can then be made
on the masks of the base by changing metal and vias only. Release 1.6
was such a change: ``STATUS.LOST`` (the Interface Specification, section
7.2), made on the routed database of release 1.5. Release 1.7 is a new
base, built from RTL that holds ``STATUS.LOST``, and all 32 clusters are
free in it.

A change lives in ``eco/NAME/``:

==================== =====================================================
File                 Contents
==================== =====================================================
``rtl.patch``        the RTL change, for ``patch -p1``
``bench.patch``      the bench, reference model and ``design.json`` change
``eco.tcl``          the change on the base's routed database
==================== =====================================================

``rtl/``, ``tb/``, ``model/`` and the flow stay the base's, so that the
base is rebuilt exactly. ``make eco-signoff-all ECO_NAME=NAME`` builds
the base to GDS, applies the patches to a copy of the sources in
``build/alehoof_acq_eco/src/``, synthesises the copy, runs ``eco.tcl`` on
the base's ``8_final.odb``, streams the GDS, writes the views and signs
off the result with ``signoff/alehoof_acq_eco.toml``, whose ``[frozen]``
table names the base. ``eco/lost/`` applies to the sources of release 1.5
and is built by ``make signoff`` at release 1.6 (commit ``2ed3b39``).
Neither the build of release 1.7 nor CI reads it.

2 Spare inventory
=================

Each cluster holds the cells below.

===================== ===== ============================================
Cell                  Count Notes
===================== ===== ============================================
``sg13g2_sdfrbpq_1``  2     ``clk_smp`` leaf, ``clk_smp`` reset, in a chain
``sg13g2_nand2_1``    3
``sg13g2_nor2_1``     3
``sg13g2_inv_1``      4
``sg13g2_a21oi_1``    2
``sg13g2_o21ai_1``    2
``sg13g2_mux2_1``     1
``sg13g2_xor2_1``     1
``sg13g2_buf_1``      1
``sg13g2_buf_4``      1
===================== ===== ============================================

``make spare-report`` lists every cluster of a database with its region
and place, and names the spares in use. In release 1.7 every cluster is
complete.

3 Procedure
===========

1. Write the RTL change and its tests, and keep them as patches in
   ``eco/NAME/``. The base's ``rtl/`` and ``tb/`` are not edited.
2. Synthesise the patched copy (``make eco-build`` does it) and compare
   the new logic with the base netlist. Write the change as gates that
   join nets of the base, named through registers, since gate and net
   names of the base are the synthesis tool's own. A net of the new
   function is often present in the base as the next state of a
   register: ``STATUS.LOST`` takes ``slot_avail`` from the D net of the
   open flag.
3. Write ``eco.tcl``. It finds the nets by register names and checks the
   masters of the gates it rewires, takes the free cluster nearest the
   joined pins that holds every kind of cell needed, connects the spares,
   destroys the wires of every net whose pins changed, and routes them
   with an incremental global route and a detailed route.
4. Run ``make eco-signoff-all ECO_NAME=NAME``, then ``--release`` with
   ``signoff/alehoof_acq_eco.toml`` on the same build.

A change adds, moves and resizes no cell. Timing and electrical repair use
free spare buffers and inverter pairs, and wiring. Antenna diodes can't be
added, so a net that breaks the antenna rule is routed again on a higher
layer or split by a spare buffer.

4 Checks
========

The table below gives the checks of a change beyond those of the base.

============================== ============================================
Check                          Judges
============================== ============================================
``rtl``                        the ECO netlist against the patched RTL
``equiv``                      the ECO netlist against the patched RTL,
                               synthesised again
``frozen``                     placement, base layers, clock tree, ports,
                               pins and outline equal to the base's
``make gds-base-layers``       every layer below Metal1 of the ECO GDS
                               equal to the base GDS
``make spare-report``          the clusters complete, the spares in use
                               named, every spare flip-flop in its chain
``make scan-shift``            every chain, the used spare flip-flop
                               included
============================== ============================================

5 Changes too large for the spares
==================================

A change that needs more cells of a kind than the clusters near its logic
hold, a register on ``hclk`` or ``clk_rd``, a wide datapath or a new
memory can't be made in metal. Such a change needs a new base: the RTL
change in ``rtl/``, a full build, and new masks. A change of two or three
times the size of ``STATUS.LOST`` can be spread over neighbouring
clusters, at the cost of longer wires, which then need spare buffers.

6 Release 1.6
=============

``STATUS.LOST`` took nine spares of cluster 1, which lies 106 um from
the mean place of the pins that the change joins (the Implementation
Plan, section 9.3, gives the gates). The ECO stage routed 21 nets again
in about 6 minutes, and added, moved and resized no cell. The table
below compares the ECO database of run 26 with its base.

============================================ ============ ============
Figure                                       Base         ECO
============================================ ============ ============
setup, worst, slow                           +0.109 ns    +0.109 ns
hold, worst, fast                            +0.066 ns    +0.066 ns
``clk_smp`` insertion                        2.632 ns     2.632 ns
register spread                              0.467 ns     0.467 ns
SRAM clock offsets, worst error              75 ps        75 ps
broadcast registers from the mean            0.059 ns     0.059 ns
spares in use                                0            9
cells added, moved or resized                \-           0
layers changed                               \-           Metal1 to Metal5, Via1 to Via4
============================================ ============ ============
