.. ==========================================================
.. r18_write_data_taps.rst    Run 18, write data taps
.. ==========================================================

=================================
Run 18: Write data taps
=================================

Run 18 is ``make eco NUM_THREADS=4`` in a work tree at commit
``49c3be0``, started from run 17's placed database (``4_place.odb``,
byte-equal to the one that the same inputs give from an empty build).
It tests the fifth attempt at the broadcast offset: the write data
registers leave the register tree for taps of their own. The run was
stopped in its eco stage once the stage's first trim of the new taps
was read (below); the eco stage was changed at commit ``fa287db`` and
run 19 took the design from an empty build.

Cause
=====

All write broadcast registers that missed their window in runs 15 to 17
are the 64 write data registers, ``u_bank_array.g_bank[0].u_sram.
write_data[63:0]``. Synthesis keeps one copy of them for the eight
banks, and placement puts it in a row 540 um long along bank 0's south
edge, west of the spine (x from 105 to 642 um, y from 390 to 470 um).
The register tree's branch points near them lie across bank 0, in the
channel north of it, or far to the east. On run 17's final database they
stood +0.051 to +0.148 ns from the mean, and the other 34 broadcast
registers (read and write enables, row registers) within -0.031 to
+0.063 ns. Run 17's record lists the four attempts inside the register
tree.

Fix
===

The tree stage (``flow/cts.tcl``) finds the registers in the fan-in of
the banks' ``A_DIN`` pins and takes them off the register tree before it
is built, as it does the clock gates. They are split into regions at
most 300 um across, and each region gets a line of ``sg13g2_buf_16``
repeaters from the gate lines' root buffer, up the core's west edge,
east along the south band and north to the region, ending in a tap
buffer at the region's middle; the tree builder then builds a tree of
its own below each tap buffer. The repair stage (``flow/cts_repair.tcl``)
puts delay cells ahead of each tap buffer as ahead of a gate and then
gives the tap buffer the size, from ``sg13g2_buf_2`` to
``sg13g2_buf_16``, whose registers come nearest the mean::

    cts: write data tap 0 at 242 443 um, 32 registers
    cts: write data tap 1 at 541 452 um, 32 registers
    cts_repair: clk_smp_wtap_0_driver as sg13g2_buf_16, -0.011 ns from the mean (sg13g2_buf_2 -0.064, sg13g2_buf_4 -0.059, sg13g2_buf_8 -0.071, sg13g2_buf_16 -0.011)
    cts_repair: clk_smp_wtap_1_driver as sg13g2_buf_16, +0.007 ns from the mean (sg13g2_buf_2 -0.047, sg13g2_buf_4 -0.041, sg13g2_buf_8 -0.053, sg13g2_buf_16 +0.007)

Tree stage
==========

``make clock-report`` on ``5_cts.odb`` (placement estimate, slow corner):

====================================== =========== ===========
Figure                                 Run 17      Run 18
====================================== =========== ===========
broadcast registers from the mean      0.108 ns    0.058 ns
(limit 0.1)
register spread (limit 0.6)            0.432 ns    0.425 ns
====================================== =========== ===========

The bank clock pins stand 0.13 to 0.25 ns late of their offset on the
estimate, as in runs 16 and 17; the eco stage trims them on the
extracted layout.

Routed layout
=============

Detailed routing took 32.8 min with two antenna rounds (run 17: 61.6 min)
and ended with 0 router violations, 0 antenna nets and 0 global-routing
overflow. The clock report on ``7_route.odb`` with its extracted
slow-corner SPEF, before the eco stage:

====================================== =========== ===========
Figure                                 Run 17      Run 18
====================================== =========== ===========
mean register arrival                  2.274 ns    2.279 ns
insertion delay, max (limit 2.7)       2.667 ns    2.551 ns
register spread (limit 0.6)            0.592 ns    0.476 ns
broadcast registers from the mean      0.170 ns    0.197 ns
(limit 0.1)                            (late)      (early)
SRAM clock offsets, error (limit 0.15) -0.010 to   -0.018 to
                                       +0.136 ns   +0.140 ns
setup, slow, extracted (eco input)     +0.240 ns   +0.206 ns
hold, both corners (eco input)         -0.032 ns   0.000 ns
====================================== =========== ===========

The write data registers now arrive early, -0.15 to -0.20 ns, since
the routed leaf nets move the mean by about 0.25 ns and the lines and
delay cells much less, as for the clock gates. Early is what the eco
stage can trim; late, as in runs 15 to 17, had no earlier source. The
spread and the insertion delay fell because the write data registers no
longer hang on the register tree's longest branches.

Eco stage
=========

The eco stage first trimmed the two taps by the gates' table of delays
and then sized the tap buffers on the extracted arrivals::

    eco func: gate clk_smp_wtap_0_driver   -0.192 ns  sg13g2_buf_1 changed to sg13g2_dlygate4sd1_1
    eco func: gate clk_smp_wtap_1_driver   -0.152 ns  sg13g2_buf_1 added
    eco func: tap clk_smp_wtap_0_driver as sg13g2_buf_16, -0.096 ns from the mean
    eco func: tap clk_smp_wtap_1_driver as sg13g2_buf_16, -0.098 ns from the mean

The table gives a ``dlygate4sd1`` 0.20 ns more than a ``buf_1``, as
measured ahead of a gate's light clock pin. Ahead of a tap's
``buf_16`` the change measured 0.10 ns: a delay cell's delay follows
its load. The run was stopped there. The eco stage now trims each write
data tap by measurement: the delay cell next ahead of the tap buffer
takes, of five masters, the one whose registers come nearest the mean,
and then the tap buffer takes its size the same way; a changed master
keeps the extracted wires, so the timer reads it as routed. The same
code on run 18's routed database (``7_route.odb``, slow SPEF), in a
scratch session of 10 s, gave::

    eco func: tap clk_smp_wtap_0_driver, clk_smp_gate_delay19260 as sg13g2_dlygate4sd2_1: sg13g2_buf_1 -0.192, sg13g2_buf_2 -0.245, sg13g2_dlygate4sd1_1 -0.090, sg13g2_dlygate4sd2_1 -0.011, sg13g2_dlygate4sd3_1 +0.291
    eco func: tap clk_smp_wtap_0_driver as sg13g2_buf_16: sg13g2_buf_2 -0.055, sg13g2_buf_4 -0.052, sg13g2_buf_8 -0.064, sg13g2_buf_16 -0.011
    eco func: tap clk_smp_wtap_1_driver, clk_smp_gate_delay19261 as sg13g2_dlygate4sd2_1: sg13g2_buf_1 -0.153, sg13g2_buf_2 -0.209, sg13g2_dlygate4sd1_1 -0.051, sg13g2_dlygate4sd2_1 +0.028, sg13g2_dlygate4sd3_1 +0.331
    eco func: tap clk_smp_wtap_1_driver as sg13g2_buf_4: sg13g2_buf_2 -0.021, sg13g2_buf_4 -0.014, sg13g2_buf_8 -0.024, sg13g2_buf_16 +0.028

Within each tap the registers spread over 11 ps, so the tap's mean sets
the broadcast figure of the write data. Run 19 takes this eco stage
from an empty build.

Antenna check by layer
======================

``scripts/antenna_strict.sh`` (``make antenna-strict``) was added in
this round. It runs a copy of the kit's antenna deck, made at run time,
that counts a diode only at the layers that already join it, since the
kit's deck takes a net as protected at every layer once a diode lies
anywhere on it. On run 17's final GDS it took 8 min 42 s and gave 0
markers. With the top's 288 ``sg13g2_antennanp`` diodes taken out
(``make antenna-strict-bad``) it failed, as it must::

    antenna_strict: Ant.b_Metal2      6 markers
    antenna_strict: Ant.b_Metal3     42 markers
    antenna_strict: Ant.b_Metal4     57 markers
    antenna_strict: Ant.b_Metal5    159 markers
    antenna_strict: Ant.b_TopMetal1    159 markers
    antenna_strict: Ant.b_TopMetal2    159 markers
    antenna_strict: FAIL, 582 antenna markers
