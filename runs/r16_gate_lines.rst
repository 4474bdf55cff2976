.. ==========================================================
.. r16_gate_lines.rst    Run 16, clock gates off the register tree
.. ==========================================================

=============================================
Run 16: Clock gates off the register tree
=============================================

Run 16 is ``make signoff NUM_THREADS=4 SIGNOFF_FLAGS=--record`` from an
empty build in a clean checkout that began at commit ``52a8818``. The
checkout was brought to commit ``25df9bc`` before the eco stage began,
so that stage ran on that commit's files, and to ``79ef5b9`` before the
finish stage ran again with its net renaming (below); the stages before
each have the same inputs at the earlier commits. Sign-off was started
three times on the same database and stopped twice: first because
``views/`` still held run 15's models, then because its ``parasitics``
check found nets named like cells and ``rebuilt`` found the committed
models older than the renaming. The run that counts is the third, at
commit ``971caa4``, which commits the models that run 16 wrote after the
renaming. Synthesis, floorplan and placement are unchanged from run 15
(its placed database is identical byte for byte), so the run tests the
changes at the tree stage and after it.

Cause
=====

Run 15 missed the insertion delay (2.816 ns of 2.7), the register
spread (0.678 ns of 0.6) and ``func`` setup (-0.379 ns). The clock
report on its tree stage (``5_cts.odb``, placement estimate) and on its
routed layout (extracted slow-corner SPEF) showed where: the clock gates
hung on the register tree, which balanced their input pins with the
registers, so that each gate's own branch (gate and tree below it,
about 0.75 ns) came on top. Moving gates up that tree after it was built
gained little, because the upper nets lay far from the gates. The low
band's taps gate reached its registers 0.384 ns after the mean on the
estimate and 0.408 ns on the routed layout, and the worst setup path
started behind it. The spare histories' gates followed at 0.21 to
0.28 ns (estimate) and up to 0.37 ns (routed).

Two further causes showed in the same run. The eco stage's electrical
repair chose an ``sg13g2_buf_1`` as a fanout buffer that then drove
319 fF once routed (0.80 ns slew, on the worst setup path), and the tree
stage's undo of register moves put 9 to 12 loads on three buffers of the
spare-history trees.

Changes
=======

- The tree stage takes the clock gates off the register tree and drives
  them from a second root buffer through five repeated lines, one a
  region of at most 600 um, and eight group drivers
  (``flow/cts.tcl``).
- The repair after the tree puts delay cells ahead of each gate until
  its registers arrive at the mean, overshooting by at most 0.04 ns
  (``flow/cts_repair.tcl``). A register is no longer moved back onto a
  net that has filled since.
- The eco stage retrims the gates on the extracted layout, moves write
  broadcast registers more than 0.07 ns from the mean to a better leaf
  within reach, keeps ``sg13g2_buf_1`` out of its electrical repair and
  repairs shift-mode hold with a margin of 0.1 ns (``flow/eco.tcl``).

Tree stage
==========

The clock report on ``5_cts.odb`` (placement estimate, slow corner):

====================================== =========== ===========
Figure                                 Run 15      Run 16
====================================== =========== ===========
mean register arrival                  2.073 ns    2.011 ns
insertion delay, max                   2.506 ns    2.314 ns
register spread                        0.584 ns    0.432 ns
broadcast registers from the mean      0.052 ns    0.030 ns
clock gates' registers from the mean   -0.08 to    -0.062 to
                                       +0.43 ns    +0.085 ns
delay cells ahead of gates             0           117
tree setup WNS, slow                   +0.304 ns   +0.315 ns
tree hold WNS, fast                    +0.051 ns   +0.053 ns
====================================== =========== ===========

The SRAM clock pins stand 0.72 to 0.88 ns ahead of the mean on the
estimate, as they did in run 15 (0.79 to 0.92 ns): the routed leaf nets
move the mean about 0.25 ns more than the trunks, and the eco stage
trims the taps on the extracted layout.

Routed layout
=============

Routing took 43.9 min of detailed routing with two antenna rounds, and
ended with 0 router violations, 0 antenna nets and 0 global-routing
overflow. Its own timing on the extracted layout (before the eco stage):
``func`` setup +0.158 ns at the slow corner, hold +0.153 ns (slow) and
-0.018 ns (fast); the worst SRAM input slew 0.452 ns of 0.5952 and the
worst SRAM output load 38.3 fF of 64.

The clock report on ``7_route.odb`` with its extracted slow-corner SPEF:

====================================== =========== ===========
Figure                                 Run 15      Run 16
====================================== =========== ===========
mean register arrival                  2.342 ns    2.252 ns
insertion delay, max (limit 2.7)       2.816 ns    2.655 ns
register spread (limit 0.6)            0.678 ns    0.587 ns
broadcast registers from the mean      0.127 ns    0.150 ns
(limit 0.1)
SRAM clock offsets, error (limit 0.15) -0.036 to   +0.015 to
                                       +0.001 ns   +0.153 ns
hold and delay cell share (limit 8%)   0.79%       1.54%
====================================== =========== ===========

Run 15's figures are those of its final database; run 16's are before
the eco stage, whose trims act on exactly these misses. Insertion and
spread now pass on the routed layout, with 45 ps and 13 ps to spare. The
latest register is ``u_bank_array.bank_word[7][26]``, a read data
register behind no gate. Banks 2, 3, 6 and 7 stand 0.146 to 0.153 ns
late of their offset and the eco stage of this commit could not yet make
a tap earlier; bank 0's write data bits 35 to 43 arrive 0.150 ns after
the mean, and no leaf within reach had room for them. Both led to
commit ``25df9bc``.

A trial of the eco stage of ``25df9bc`` on this routed database removed
the last trunk repeater of taps 1 and 3 and moved the leaves of the late
broadcast registers 0.070 to 0.083 ns earlier, by the timer's reading
before the changed nets were routed again.

Eco stage and final database
============================

The eco stage trimmed 19 clock gates on the extracted layout (a buffer or
a ``dlygate4sd1`` ahead of each early gate), took the last trunk repeater
out of taps 1 and 3, and moved the drivers of three broadcast leaves to
clock nets that the timer read 0.070 to 0.083 ns earlier; five more late
leaves found no such net within 400 um. No broadcast register found a
leaf with room within 200 um.

================================ =========== ===========
Figure                           Run 15      Run 16
================================ =========== ===========
eco func, cells added            59          69
eco shift, cells added           231         470
eco func, stage                  11.4 min    20.6 min
func setup, slow (flow)          -0.379 ns   +0.066 ns
func hold, fast (flow)           +0.129 ns   +0.094 ns
shift hold, fast (flow)          -0.012 ns   +0.084 ns
worst SRAM input slew            0.461 ns    0.451 ns
worst SRAM output load           39.6 fF     38.3 fF
================================ =========== ===========

The flow's figures are those of ``make views`` on the final database,
one session a corner and mode.

The clock report on the final database with its extracted SPEF
(``make clock-report`` figures, slow corner; the fast corner is
measured but not judged)::

    mean register arrival, ns                 2.256
    insertion delay, max, ns                  2.646     <= 2.7  pass
    register spread, ns                       0.568     <= 0.6  pass
    macro offsets, error                 +0.007 to +0.077   <= 0.15  pass
    broadcast offset from mean, max, ns       0.177     <= 0.1  FAIL
        -0.018 to +0.177 ns, furthest u_bank_array.g_bank[0].u_sram.write_data[37]
    hold and delay cell share, %              2.622      < 8.0  pass

The broadcast leaf moves made bank 0's late leaf later once routed
(0.150 ns before the eco stage, 0.177 ns after it): the timer's reading
before rerouting did not see the longer wire to the new net. The miss is
the routed wire of the leaves in the channel south of bank 0, which the
placement estimate puts at the mean; it stays open.

Finish stage
============

``insert_buffer`` numbers the buffer and the net that it is given from
one counter, so 41 nets behind the clock gates' delay cells took the
names of other delay cells. A netlist may not use one name for a net and
a cell, and the second sign-off attempt failed ``parasitics`` with 30 of
those nets unannotated. The finish stage now renames such a net
(``finish: 41 nets renamed``), and the models that the views stage then
wrote differ from the ones before by up to 16 ps on ``scan_in`` setup.
The names given at the tree and eco stages are still the cause; they were
left, since a change there would have rebuilt the tree.

Sign-off
========

``signoff run signoff/alehoof_acq.toml -j 8 --record`` at commit
``971caa4``::

    SIGNOFF PASS alehoof_acq: 29 passed; not applicable: lock, frozen, levels, faults, record

``signoff run signoff/alehoof_acq.toml --release -j 8`` on the same
database and commit then gave::

    SIGNOFF PASS alehoof_acq: 30 passed; not applicable: lock, frozen, levels, faults

with the note that the kit's extra rules were not run for a release of
over 10,000 cells. ``lock`` is not applicable in the clean checkout, which has no locked
limits beside it to compare with. The recorded figures
(``runs/signoff.csv``) give setup slack +0.060 ns and hold slack
+0.083 ns over both modes and corners, 734,710 um2 of standard cells,
63.65 mW and 2.73 m of wire. ``drc`` passed in 1,678 s.

The worst paths of the flow's own timing on the final database (one
session a mode and corner, extracted SPEF)::

    func  setup slow  +0.06 ns  u_interp_lo.g_pair[1].g_two.sample_far[3] -> u_interp_lo.pair_even[35]
    func  hold  fast  +0.09 ns  pend_coef_lo[52] -> u_interp_lo.coef[41]
    shift setup slow +24.71 ns  rd_ready -> rd_data[17]
    shift hold  fast  +0.08 ns  rd_data[27] -> scan_out[7]

Own scripts
===========

``make own-checks`` followed the sign-off run on the final database. The
clock report fails on the broadcast offset alone (0.177 ns, limit 0.1),
as measured above. Because the recipe stops at that failure, its
second and third passes (``scan_clk`` in shift mode, and the fast
corner) did not run; the fast-corner figures in the skew schedule come
from the same script run directly on the same database and SPEF. The
other scripts passed: scan shift through all eight chains (1,670 shift
cycles), four-state simulation, capture latency (3 and 4 cycles, limit
5) and the floorplan check. Each bad-input run failed as it must: the
clock report with bank 0's clock pin on a register leaf, the scan shift
with two chain links swapped, the four-state simulation with
``hresetn`` never asserted and the floorplan check with a rotated bank
and a moved pin.
