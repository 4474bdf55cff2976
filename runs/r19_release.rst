.. ==========================================================
.. r19_release.rst    Run 19, write data taps from an empty build
.. ==========================================================

=================================================
Run 19: Write data taps from an empty build
=================================================

Run 19 is ``make views NUM_THREADS=4`` from an empty build in a clean
checkout at commit ``fa287db``: the write data taps of run 18 with the
eco stage's trim by measurement. A first start of the same run was ended
in its eco stage when its machine was replaced, and it left no results;
the run below is the second start, on the replacement machine, from an
empty build again. It took 81 min to the views (detailed routing
34.2 min, eco stage 14.2 min in ``func`` and 14.9 min in ``shift``).

Routed layout
=============

Routing gave the same figures as run 18, whose placement inputs are
the same:
0 global-routing overflow, two antenna rounds, 0 router violations,
0 antenna nets and 0 unrouted nets. The eco stage's input was setup
+0.206 ns at the slow corner and hold 0.000 ns, as in run 18.

Eco stage
=========

The eco stage trimmed 25 clock gates by the table, as before, and then
the two write data taps by measurement (the lines give each master's
resulting offset of the tap's registers from the mean, in ns)::

    eco func: tap clk_smp_wtap_0_driver, clk_smp_gate_delay19260 as sg13g2_dlygate4sd2_1: sg13g2_buf_1 -0.197, sg13g2_buf_2 -0.250, sg13g2_dlygate4sd1_1 -0.095, sg13g2_dlygate4sd2_1 -0.016, sg13g2_dlygate4sd3_1 +0.286
    eco func: tap clk_smp_wtap_0_driver as sg13g2_buf_16: sg13g2_buf_2 -0.060, sg13g2_buf_4 -0.057, sg13g2_buf_8 -0.069, sg13g2_buf_16 -0.016
    eco func: tap clk_smp_wtap_1_driver, clk_smp_gate_delay19261 as sg13g2_dlygate4sd2_1: sg13g2_buf_1 -0.158, sg13g2_buf_2 -0.215, sg13g2_dlygate4sd1_1 -0.056, sg13g2_dlygate4sd2_1 +0.023, sg13g2_dlygate4sd3_1 +0.326
    eco func: tap clk_smp_wtap_1_driver as sg13g2_buf_4: sg13g2_buf_2 -0.026, sg13g2_buf_4 -0.020, sg13g2_buf_8 -0.029, sg13g2_buf_16 +0.023

Two macro taps lost a trunk repeater (``clk_smp_tap_1`` and
``clk_smp_tap_3``, +0.13 ns late each), one late clock leaf moved to an
earlier net, and 55 cells were added in ``func`` and 410 in ``shift``.
No SRAM pin was over the kit's limits before or after the stage.

Setup at the slow corner fell from +0.206 ns before the stage to
+0.111 ns after it. The worst path launches at
``u_interp_lo.g_pair[3].g_two.sample_far[0]``, behind the low band's taps
gate, and ends at ``u_interp_lo.pair_even[75]`` on the register tree.
The stage added an ``sg13g2_buf_1`` ahead of that gate, which stood
-0.095 ns from the mean, so the launch moved about 0.1 ns later; the
gate's registers now stand nearer the mean, as the spread target asks,
and the path keeps a positive slack.

Final database
==============

================================ =========== ===========
Figure                           Run 17      Run 19
================================ =========== ===========
eco func, cells added            52          55
eco shift, cells added           512         410
func setup, slow (flow)          +0.248 ns   +0.111 ns
func hold, fast (flow)           +0.077 ns   +0.084 ns
shift hold, fast (flow)          +0.072 ns   +0.070 ns
worst SRAM input slew            0.438 ns    0.480 ns
(limit 0.5952)
worst SRAM output load           38.9 fF     39.8 fF
(limit 64)
insertion delay (limit 2.7)      2.675 ns    2.552 ns
register spread (limit 0.6)      0.573 ns    0.470 ns
SRAM offsets, error              -0.012 to   -0.039 to
(limit 0.15)                     +0.026 ns   +0.042 ns
broadcast offset (limit 0.1)     0.148 ns    0.040 ns
hold and delay cell share        2.68%       2.82%
nets renamed by the finish stage 0           0
================================ =========== ===========

The worst SRAM input slew is bank 1's ``A_WEN`` (0.480 ns), and the
worst output load the descriptor SRAM's ``A_DOUT[46]`` (39.76 fF). The
slew is within the kit's 0.5952 ns but above the 0.45 ns to which the
flow's copy of the SRAM views tightens the limit, so that margin is no
longer kept on that pin (run 17: 0.438 ns); the eco stage judges the
pins against the kit's limits and left this one as it was. The
clock report on the final database with its extracted slow-corner
SPEF::

    mean register arrival, ns                 2.290
    insertion delay, max, ns                  2.552     <= 2.7  pass
        at u_capture.hi_even\[2\]$_DFFE_PN_
    register spread, ns                       0.470     <= 0.6  pass
        2.081 to 2.552 ns
    broadcast registers                          98
    broadcast offset from mean, max, ns       0.040     <= 0.1  pass
        -0.040 to +0.040 ns, furthest u_bank_array.write_row\[1\]$_DFF_P_
    hold and delay cell share, %              2.822      < 8.0  pass
    CLOCK REPORT PASS

The write data registers no longer set the broadcast figure: the
furthest broadcast register is now a row register. The broadcast
offset closes at the fifth attempt, and its row leaves
``signoff/pending``. At the fast corner, unjudged, the broadcast
registers stand within -0.024 to +0.036 ns of the mean. The worst paths
of the flow's own timing on the final database (one session a mode and
corner, extracted SPEF)::

    func  setup slow  +0.11 ns  u_interp_lo.g_pair[3].g_two.sample_far[0] -> u_interp_lo.pair_even[75]
    func  hold  fast  +0.08 ns  u_bank_array.g_bank[0].u_sram.write_data[14] -> u_capture.hi_even[18]
    shift setup slow +24.74 ns  rd_ready -> rd_data[2]
    shift hold  fast  +0.07 ns  rd_data[27] -> scan_out[7]

Sign-off
========

The views that run 19 wrote were committed first (commit ``f7cfbff``,
which also empties ``signoff/pending``), and ``make signoff
NUM_THREADS=4 SIGNOFF_FLAGS=--record`` then ran on the same build at
that commit; no stage ran again::

    SIGNOFF PASS alehoof_acq: 29 passed; not applicable: lock, frozen, levels, faults, record

The recorded figures (``runs/signoff.csv``) give setup slack +0.111 ns
and hold slack +0.070 ns over both modes and corners, 735,119 um2 of
standard cells, 63.41 mW and 2.72 m of wire. ``drc`` passed in 1,796 s.
The static drop is 0.187% on ``VDD`` and 0.193% on ``VSS``. ``lock`` is
not applicable in the clean checkout, which has no locked limits beside
it to compare with.

``signoff run signoff/alehoof_acq.toml --release -j 8`` on the same
database and commit, with an output folder of its own, then gave::

    SIGNOFF PASS alehoof_acq: 30 passed; not applicable: lock, frozen, levels, faults

with the note that the kit's extra rules were not run for a release of
over 10,000 cells.

The hand-off SDC of each mode, read in OpenSTA with the hand-off netlist,
the slow SPEF and the kit's slow Liberty alone, gave the flow's own
slack: setup +0.111 ns and hold +0.278 ns in ``func``, setup +24.735 ns
and hold +0.278 ns in ``shift``.

Own scripts
===========

``make own-checks`` followed on the final database. The clock report
passed in all three passes (the slow-corner figures above; ``scan_clk``
spread under each clock mux 0.010, 0.470 and 0.033 ns; the fast corner
unjudged), and so did the scan shift through all eight chains (1,670
shift cycles), the four-state simulation, capture latency (3 and 4
cycles, limit 5) and the floorplan check. Each bad-input run failed as
it must: the clock report with bank 0's clock pin on a register leaf,
the scan shift with two chain links swapped, the four-state simulation
with ``hresetn`` never asserted and the floorplan check with a rotated
bank and a moved pin.

The antenna check by layer failed without a result: KLayout ran the
whole deck but wrote its report beside the GDS behind the build link,
where the script did not look, so the script stopped with ``report not
read``, as a check that cannot run must. The script now gives KLayout
absolute paths (commit ``b5f8a59``). Its bad-input run would have passed
on the same fault, since it only asked the check to fail; it now also
asks for a count of markers. On the same GDS, at ``b5f8a59``:

``make antenna-strict`` took 9 min 19 s and ``make antenna-strict-bad``
9 min 35 s::

    antenna_strict: pass, 0 antenna markers
    antenna_strict: 294 antenna diodes taken out of alehoof_acq
    antenna_strict: Ant.b_Metal2          4 markers
    antenna_strict: Ant.b_Metal3         41 markers
    antenna_strict: Ant.b_Metal4         55 markers
    antenna_strict: Ant.b_Metal5        140 markers
    antenna_strict: Ant.b_TopMetal1     140 markers
    antenna_strict: Ant.b_TopMetal2     140 markers
    antenna_strict: FAIL, 520 antenna markers
    antenna-strict-bad: the check failed the layout without antenna diodes, as it must

Every own script thus passed on run 19's final database, the antenna
check by layer at ``b5f8a59`` and the others at ``f7cfbff``; no stage
input differs between the two commits. Run 20 repeats the whole release
from an empty build at one commit.
