.. ==========================================================
.. runs.rst    Table of implementation runs
.. ==========================================================

====
Runs
====

Each row is one run of the flow on the full design. Slack is setup at the
slow corner in ``func``, and hold the worst of both corners (of both
modes for sign-off runs). Runs before
the clock tree use ideal clocks, so their hold figures are not meaningful.
Area is standard-cell area without fill. An ECO run makes a change in
metal only on the routed database of a base run and signs off the
result; run 26 rebuilt its base from an empty build first.

=== ========== =========== ======= ======= ======== ======== ===== =========== ==================
ID  Date       Stage       WNS ns  TNS ns  Hold ns  Overflow DRC   Area um2    Record
=== ========== =========== ======= ======= ======== ======== ===== =========== ==================
1   2026-12-23 synthesis   \-      \-      \-       \-       \-    \-          r01_taps.rst
2   2026-12-23 placement   +0.532  0.000   -0.738   1        \-    634944      r02_first_place.rst
3   2026-12-23 placement   +0.139  0.000   -0.738   0        \-    575526      r02_first_place.rst
4   2026-12-23 placement   -0.265  -4.232  -0.627   95       \-    652567      r03_scan.rst
5   2026-12-23 clock tree  +0.151  0.000   +0.051   \-       \-    709427      r04_clock_tree.rst
6   2026-12-23 global rte  \-      \-      -0.081   0        \-    \-          r05_global_route.rst
7   2026-12-23 routed      -0.635  -2.93   -0.364   0        0     \-          r07_route.rst
8   2026-12-23 global rte  \-      \-      \-       0        \-    709427      r08_rebuild.rst
9   2026-12-24 sign-off    +0.250  0.000   -0.225   0        0     737673      r09_signoff.rst
10  2026-12-24 synthesis   \-      \-      \-       \-       \-    \-          r10_rtl_check.rst
11  2026-12-24 sign-off    +0.262  0.000   +0.007   0        0     740954      r11_eco.rst
12  2026-12-24 placement   +0.220  0.000   -0.620   0        \-    656784      r12_channels.rst
13  2026-12-24 clock tree  +0.285  0.000   +0.050   0        \-    714630      r13_channel_route.rst
14  2026-12-24 routed      +0.169  0.000   +0.045   0        0     \-          r14_route.rst
15  2026-12-24 sign-off    -0.379  -2.005  -0.012   0        \-    720578      r15_release.rst
16  2026-12-24 sign-off    +0.060  0.000   +0.083   0        0     734710      r16_gate_lines.rst
17  2026-12-24 sign-off    +0.248  0.000   +0.072   0        0     734808      r17_bank_crossings.rst
18  2026-12-24 routed      +0.206  0.000   0.000    0        0     \-          r18_write_data_taps.rst
19  2026-12-25 sign-off    +0.111  0.000   +0.070   0        0     735119      r19_release.rst
20  2026-12-25 sign-off    +0.111  0.000   +0.070   0        0     735119      r20_release.rst
21  2026-12-25 sign-off    +0.119  0.000   +0.070   0        0     735231      r21_sram_margin.rst
22  2026-12-25 sign-off    +0.119  0.000   +0.070   0        0     735231      r22_release.rst
23  2026-12-25 sign-off    +0.119  0.000   +0.070   0        0     735231      r23_views_read.rst
24  2026-12-25 sign-off    +0.109  0.000   +0.066   0        0     751120      r24_spares.rst
25  2026-12-25 ECO         +0.109  0.000   +0.066   0        0     751120      r25_eco_lost.rst
26  2026-12-25 ECO         +0.109  0.000   +0.066   0        0     751120      r26_release.rst
27  2026-12-26 sign-off    +0.136  0.000   +0.087   0        0     746870      r27_release.rst
28  2026-12-26 sign-off    +0.138  0.000   +0.068   0        0     760195      r28_release.rst
29  2026-12-26 sign-off    +0.130  0.000   +0.046   0        0     760195      r29_release.rst
=== ========== =========== ======= ======= ======== ======== ===== =========== ==================
