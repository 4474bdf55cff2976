.. ==========================================================
.. r14_route.rst    Run 14, clean routing with the planned channels
.. ==========================================================

===================================================
Run 14: Clean routing with the planned channels
===================================================

Run 14 is ``make views NUM_THREADS=4`` from an empty build. Synthesis to
the tree ran at commit ``cd111c7``, and routing at ``54616f7``, which adds
the routing obstructions over the macros (run 13). It was stopped early
in the eco stage.

Tree and routing
================

The table compares run 14 with run 13.

============================ =========== ===========
Figure                       Run 13      Run 14
============================ =========== ===========
tree setup WNS, slow         +0.285 ns   +0.299 ns
tree hold WNS, fast          +0.050 ns   +0.061 ns
insertion delay, estimate    2.806 ns    2.242 ns
register spread, estimate    0.866 ns    0.301 ns
first route, violations      414         0
first route, iterations      10, stopped 5
antenna rounds               \-          1
router violations, final     \-          0
detailed routing             \-          25.9 min
============================ =========== ===========

The first detailed route went 9661, 1915, 1326, 1, 0, with no
violation left over bank 4.

Extracted routed database
=========================

The extraction of the routed database gave setup +0.169 ns at the slow
corner and hold +0.045 ns at the fast corner in ``func``, and two SRAM
pins far over their limits::

    worst SRAM input slew       1.465 ns of 0.5952  u_bank_array.g_bank[4].u_sram.u_macro/A_ADDR[0]
    worst SRAM output load      71.80 fF of 64.0    u_bank_array.g_bank[0].u_sram.u_macro/A_DOUT[50]

Both nets carried an antenna diode that legalisation had pushed out of
the full channel strip::

    net u_bank_array.g_bank\[4\].u_sram.addr\[0\]
      macro_diode_688 sg13g2_antennanp A at 1546560 725760
      _61748_ sg13g2_o21ai_1 Y at 1323840 714420

The diode sat 220 um from a net whose driver and pin are 50 um apart.
Commit ``20112ba`` gives a diode only to SRAM nets longer than 150 um
(129 of them on this tree, against 1,257 before) and takes out a diode
that legalisation moves more than 60 um.

The eco stage's first tap trim read the routed mean register arrival at
2.483 ns, 0.39 ns above the tree's estimate, and the taps 0.11 to 0.30 ns
early::

    eco func: clk_smp_tap_0_driver          -0.274 ns  sg13g2_dlygate4sd3_1 added
    eco func: clk_smp_tap_1_driver          -0.106 ns  sg13g2_buf_1 added

It chose the first cell whose delay exceeded 55% of the shortfall, which
for taps 0, 2 and 4 was a 0.45 ns cell against 0.27 to 0.30 ns, and would
have left them about 0.17 ns late. The stage was stopped, and commit
``20112ba`` picks the cell that leaves the smallest error.
