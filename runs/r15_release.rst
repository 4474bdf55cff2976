.. ==========================================================
.. r15_release.rst    Run 15, whole build and sign-off
.. ==========================================================

=====================================
Run 15: Whole build and sign-off
=====================================

Run 15 is ``make views NUM_THREADS=4`` from an empty build at commit
``20112ba``, with routing and the eco stage taken from ``4d10425`` and
``ee5a125`` before those stages began (two more antenna rounds, and SRAM
nets held through the eco stage's electrical repair), so that every stage
ran on the files of ``ee5a125``. The LEF and Liberty views it wrote are
committed in ``4da53a3``, and ``signoff run ... --record`` ran on its
final database at that commit. The own scripts were run directly on the
final database, because a ``make own-checks`` at another thread count
began to rebuild the tree stage (its content stamp holds the thread
count); it was stopped, and the final database was not touched.

Stages
======

The table gives the flow's own figures.

================================ ===========
Figure                           Run 15
================================ ===========
placed setup WNS, slow           -0.111 ns
tree setup WNS, slow             +0.304 ns
tree hold WNS, fast              +0.051 ns
router violations, antenna nets  0, 0
antenna rounds                   3
detailed routing                 38.2 min
SRAM pins over the kit's limits  0 of the 1,416 SRAM nets
eco func, cells added            59
eco shift, cells added           231
func setup after eco, slow       -0.379 ns
shift hold after eco, fast       -0.025 ns
================================ ===========

The tap trim added an ``sg13g2_buf_1`` ahead of three of the five macro
taps, and every SRAM clock pin then arrived within 36 ps of its -1.0 ns
offset::

    tap clk_smp_tap_0_driver          -0.145 ns  sg13g2_buf_1 added
    tap clk_smp_tap_1_driver          -0.020 ns  kept

Sign-off
========

``signoff run`` failed ``slack`` and left ``electrical`` open::

    fail setup/func/slow_1p08V_125C: -0.37893 ns (at least 0), u_interp_lo.g_pair[3].g_two.sample_far[1]$_DFF_P_/Q to u_interp_lo.pair_odd[75]$_DFF_P_/D; 8 of 10888 endpoints miss, by 2.005 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.011749 ns (at least 0), u_output_fifo.g_sync_rd_gray[2].u_sync.d$_DFFE_PN0P_/Q to u_output_fifo.g_sync_rd_gray[2].u_sync.stage[0]$_DFF_PN0_/D
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout19355/X 319.4 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_3_4__f_u_interp_hi.spare_clk/X 12 (at most 8)

The ``rtl`` check passed (every register paired, 0 differences), and so
did ``rebuilt``, ``design``, ``size``, ``structure``, ``antenna``,
``placement``, ``grid``, ``parasitics``, ``corners``, ``equiv``,
``crossings``, ``bench``, ``constrained``, ``clocks``, ``exceptions``,
``sdc``, ``macros``, ``gatesim``, ``power``, ``coverage``, ``routing``,
``ir``, ``mutants`` and ``lvs``. No SRAM pin is over its limit any more.
The run ended before ``drc`` reported and wrote no verdict and no
``report.json``, so ``drc`` is unchecked for run 15 and
``runs/signoff.csv`` was not renewed; it still holds run 11's figures.

The worst setup path starts at a register of the low band's taps gate,
whose branch reached it at 2.95 ns, 0.6 ns after the mean register
arrival (2.342 ns), and passes a repair fanout buffer (``sg13g2_buf_1``,
0.80 ns slew, 0.67 ns of delay). The shift-mode hold repair of the eco
stage ran after the func setup repair and was not followed by another.

Own scripts
===========

The clock report on the routed slow-corner SPEF::

    mean register arrival, ns                 2.342
    insertion delay, max, ns                  2.816     <= 2.7  FAIL
    register spread, ns                       0.678     <= 0.6  FAIL
    broadcast offset from mean, max, ns       0.127     <= 0.1  FAIL
    hold and delay cell share, %              0.794      < 8.0  pass

Every macro clock offset passed (errors -0.036 to +0.001 ns). The other
own scripts passed on the final database: scan shift through all eight
chains (1,670 shift cycles), capture latency (3 and 4 cycles, limit 5),
four-state simulation and the floorplan check. Their bad-input runs were
not repeated in run 15 (they last failed as they must in run 11). The late
registers are those of gated branches, which the tree stage balanced on
estimated wire and which the routed wires delayed further. Their fix
belongs in the tree stage (gates hung higher in the tree, or the gated
branches balanced against a routed estimate), and was not tried.
