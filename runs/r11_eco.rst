.. ==========================================================
.. r11_eco.rst    Run 11, eco stage in two modes and sign-off
.. ==========================================================

===================================================
Run 11: Eco stage in two modes, whole sign-off run
===================================================

Run 11 is ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=4`` at commit
``dec1eb9``. It starts from the routed database of run 9: every input of
the stages up to routing is unchanged, so the content stamps keep them,
and only ``eco`` and the stages after it ran again. The eco stage now
has two passes on extracted parasitics.

- The ``func`` pass repairs slew and capacitance with ``test_mode`` freed,
  gives each SRAM pin still over its limit a buffer of its own outside
  the pin-edge halo, and repairs setup and hold with 0.05 ns in hand.
- The ``shift`` pass repairs hold with the shift constraints, where every
  register runs on ``scan_clk``.

Another order was tried on a copy of run 9's routed database and
dropped. Buffering every SRAM pin within 20% of its limit ahead of the
electrical repair left 56 SRAM inputs over their slew limit after
routing, against 11, because the repair then rebuffered the broadcast
nets on estimated wires.

Eco stage
=========

The flow's own timing on its extraction of each database is given below.

============================ =========== =========== ===========
Figure                       Run 9 route After func  After shift
============================ =========== =========== ===========
func setup WNS, slow         +0.257 ns   \-          +0.262 ns
func hold WNS, fast          +0.012 ns   \-          +0.051 ns
shift hold WNS, fast         \-          -0.240 ns   -0.021 ns
cells added                  \-          83          151
nets routed again            \-          536         448
stage time                   \-          15.4 min    11.6 min
============================ =========== =========== ===========

The func pass put 35 buffers at SRAM pins. Both passes routed clean, with
no antenna violation, at 2,674,901 um of signal wire.

Sign-off
========

The whole run gave ``SIGNOFF FAIL``: 26 checks passed, ``electrical`` and
``rtl`` stayed open, and ``slack`` failed only because its pending row
had nothing left under it. Every slack item passed: func setup +0.262 ns
at the slow corner (``u_interp_lo.g_pair[0].g_two.sample_far[2]`` to
``u_interp_lo.pair_odd[18]``), func hold +0.049 ns and shift hold
+0.007 ns at the fast corner. The row was removed, and
``signoff run ... --only slack,electrical`` then gave slack 36 of 36
and electrical open. DRC (0 violations), LVS, routing, antenna, grid,
power (62.71 mW) and IR drop (0.169%, 2.03 mV) passed.

============================ =============== ===============
Figure                       Run 9           Run 11
============================ =============== ===============
func setup, slow             +0.250 ns       +0.262 ns
func hold, fast              +0.027 ns       +0.049 ns
shift hold, fast             -0.225 ns       +0.007 ns
SRAM input slews over limit  10              11
SRAM outputs over 64 fF      30              7
standard-cell area           737,673 um2     740,954 um2
============================ =============== ===============

The electrical misses::

    fail slew/func/slow_1p08V_125C: 11 pins over; worst u_bank_array.g_bank[0].u_sram.u_macro/A_DIN[48] 1.191 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_bank_array.g_bank[5].u_sram.u_macro/A_DOUT[37] 81.04 fF (at most 64)

The eco stage's repair judges the nets it changes by estimated wires, so
the SRAM pins that it buffers are not all the ones that miss after
routing. The lasting fix is in placement: the read data registers held
in their channel, and the broadcast nets buffered at the bank pins
before routing.

The own clock report, now on the routed slow-corner SPEF, failed::

    mean register arrival, ns                 2.397
    insertion delay, max, ns                  2.670     <= 2.7  pass
    register spread, ns                       0.471     <= 0.6  pass
    u_bank_array.g_bank\[0\].u_sram.u_macro          1.198    -1.198    -0.198  FAIL
    u_segment_table.u_sram.u_macro                   1.147    -1.250    -0.250  FAIL

The routed leaf nets put the mean register arrival 0.34 ns later than the
tree stage's estimate (2.061 ns), while the trunk taps of the SRAM clock
pins moved little. Banks 2, 3, 6 and 7 are within 44 ps, but banks 0,
1, 4 and 5 and the descriptor are 38 to 100 ps outside the window. Their
taps are to be balanced again on extracted parasitics. The other own
scripts passed: scan shift of all eight chains, four-state simulation,
capture latency (3 and 4 cycles), floorplan check, and each bad-input
run.
