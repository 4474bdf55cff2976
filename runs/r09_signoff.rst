.. ==========================================================
.. r09_signoff.rst    Run 9, first whole sign-off run
.. ==========================================================

================================================
Run 9: First whole sign-off run (commit 1c1a610)
================================================

Run 9 is ``make cts``, ``make route`` and ``make signoff
SIGNOFF_FLAGS=--record`` at ``NUM_THREADS=4`` from an empty build, at
commit ``1c1a610``. It carries three changes over run 7, each from a
report line.

- The FIFO read pointer is decoded into a register of its own. The placed
  report's worst path started there
  (``u_output_fifo.g_sync_rd_gray[4].u_sync.q`` to
  ``u_read_sequencer.buffer[0][75]``, -0.27 ns, 1.3 ns of it in the Gray
  decode).
- The stages time ``scan_en`` as a free input, repair nets to a 1.0 ns slew
  and repair setup after the tree with 0.3 ns in hand. In run 7 the scan
  enable had no buffer tree, the shift paths had no hold repair, and weak
  cells on long nets lost 1.65 ns between placement parasitics and the
  extracted layout (``u_bank_array.return_select[4]`` to
  ``u_interp_lo.warm_word[42]``: +1.02 ns after the tree, -0.635 ns
  routed). The pin-less gap between bank pairs is blocked.
- Routing puts an antenna diode beside each logic-driven SRAM input and
  each gate that an SRAM output drives (1,257), and the new ``eco`` stage
  repairs on extracted parasitics and routes the changed nets again.

Stage figures
=============

The table compares the stages of run 9 with runs 4, 5 and 7.

========================= ================ ================
Figure                    Runs 4, 5 and 7  Run 9
========================= ================ ================
placed setup WNS, slow    -0.265 ns        +0.319 ns
placed overflow           95               0
tree setup WNS, slow      +0.151 ns        +0.309 ns
tree hold WNS, fast       +0.051 ns        +0.052 ns
detailed routing          114 min          31 min
routed setup, flow SPEF   -0.635 ns        +0.257 ns
routed hold, flow SPEF    -0.364 ns        +0.012 ns
after eco, setup / hold   \-               +0.250 / +0.030 ns
signal wire               2,609,049 um     2,665,598 um
========================= ================ ================

Global routing after the hold repair left no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1           46247         13701           29.63%             0 /  0 /  0
    Metal2          201510         89993           44.66%             0 /  0 /  0
    Metal3          353480        133162           37.67%             0 /  0 /  0
    Metal4          496712         53067           10.68%             0 /  0 /  0
    Metal5          840368         59531            7.08%             0 /  0 /  0
    TopMetal1         198378         15502            7.81%             0 /  0 /  0
    Total          2136695        364956           17.08%             0 /  0 /  0

The scan enable's buffer tree also cut routing to a quarter, since the
antenna check no longer walks one net of 5,126 pins. The eco stage added
33 cells and routed 171 nets again in 11.6 minutes.

Sign-off
========

The whole run gave ``SIGNOFF FAIL``: 24 checks passed, ``electrical``
failed, ``slack`` and ``rtl`` stayed open, and ``drc`` and ``lvs`` failed
only because their pending rows had nothing left under them. DRC found no
violation and LVS matched. Power is 62.53 mW on the workload, and the
static IR drop is 0.166% (2.0 mV), fed over the TopMetal2 pins. Func
timing meets at every corner (setup +0.250 ns slow, hold +0.027 ns fast).

The misses::

    fail capacitance/func/slow_1p08V_125C: 30 pins over; worst u_bank_array.g_bank[1].u_sram.u_macro/A_DOUT[59] 141.9 fF (at most 64)
    fail slew/func/slow_1p08V_125C: 10 pins over; worst u_bank_array.g_bank[0].u_sram.u_macro/A_DIN[49] 1.138 ns (at most 0.5952)
    fail hold/shift/fast_1p32V_m40C: -0.22536 ns (at least 0), u_output_fifo.rd_alive$_DFF_PN0_/Q to u_output_fifo.u_sync_rd_alive.stage[0]$_DFF_PN0_/D; 65 of 10891 endpoints miss
    fail output_hold/shift/fast_1p32V_m40C: -0.16802 ns (at least 0), rd_data[21]$_DFFE_PN0P_/Q to rd_data[21]; 33 of 75 endpoints miss
    fail registers: 2252 of 5008 registers' next states differ from the RTL

Some bank read registers sit beyond their channel, so their SRAM output
nets run up to 270 um, and the eco stage's repair
did not buffer a macro's output. The SRAM input slews come from the ends
of the broadcast write data and address nets. In shift mode every
register runs on ``scan_clk``, so the crossings from ``clk_rd`` into
``clk_smp`` become timed paths between two trees 1.6 ns apart at the slow corner, and the
readout registers launch ahead of the mean arrival that the port budgets
count from. The flow repaired hold in ``func`` only. The rtl check's
cause lies in synthesis (register arrays read as memories and widened,
equal flip-flops merged) and is recorded in ``signoff/pending``.

The project's own scripts passed on the final database: clock report
(insertion 2.363 ns, spread 0.484 ns, worst offset error 145 ps, hold
cells 0.68%), scan shift of all eight chains and its bad input, four-state
simulation, capture latency (3 and 4 cycles) and the floorplan check.
The clock report read placement parasitics, because ``own-checks`` passed
no SPEF to it; this is mended for run 10.

The fixes that follow in run 10 are in the eco stage: a buffer beside
every SRAM pin within 20% of its limit, and a second pass that repairs
hold in ``shift``.
