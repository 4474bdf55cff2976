.. ==========================================================
.. r21_sram_margin.rst    Run 21, SRAM pins repaired to the flow's targets
.. ==========================================================

==================================================
Run 21: SRAM pins repaired to the flow's targets
==================================================

In runs 19 and 20 the worst SRAM input slew was 0.480 ns on bank 1's
``A_WEN``: within the kit's 0.5952 ns, but above the 0.45 ns to which
the flow's copy of the SRAM views tightens the limit, so that pin had
less room than the plan gives every SRAM pin (Alehoof-ACQ Physical
Plan, section 6.7). Its driver is ``place17766``, an ``sg13g2_buf_1``
that placement repair inserted about 160 um from the pin; the placement
estimate kept it under 0.45 ns, and the routed wire took it over. The
eco stage judged SRAM pins against the kit's limits and held every SRAM
net within them through its electrical repair, so it left this pin as
it was.

Change
======

The eco stage now judges SRAM pins on the extracted layout against the
flow's targets, the limits of its copy of the SRAM views (0.45 ns input
slew, 50 fF output load), and holds only the SRAM nets within those
(commit ``a0347e4``). A pin over its target is freed for the electrical
repair, and one that the repair leaves over its target gets an
``sg13g2_buf_4`` of its own outside the pin-edge halo, as before for
pins over the kit's limits. The flow's SRAM pin report now names both
the kit's limit and the flow's target.

Run
===

Run 21 is the eco stage and every later stage on a copy of run 20's
build, with run 20's checkout (``b5f8a59``) and the eco and extraction
scripts of ``a0347e4``: ``make views NUM_THREADS=4``, which redid only
the eco stage and the stages after it (29 min), then ``make signoff
NUM_THREADS=4`` with the views of its first pass committed under
``views/`` (commit ``928f118``). The second command ran the eco stage
once more, since the extraction script had changed after the first
pass; it gave the same views byte for byte.

In the ``func`` pass one SRAM pin was over its target, bank 1's
``A_WEN``, and 1,415 SRAM nets were held (1,416 in run 20). Repair left
it over, so it got its own buffer::

    eco func: 1 SRAM pins over the targets, 1415 SRAM nets held, 1 pins still over after repair
    eco func: 1 buffers at SRAM pins

That buffer, ``eco_macro_020208`` (``sg13g2_buf_4``), stands 42 um
below bank 1's pin edge and drives ``A_WEN`` alone; ``place17766`` now
drives the buffer. The ``func`` pass added 56 cells (run 20: 55) and
the ``shift`` pass 415 (410).

Results
=======

The flow's figures on the final database, each session one mode and
corner with the extracted SPEF, and the clock report on the slow
corner's SPEF:

==================================== =========== ===========
Figure                               Run 20      Run 21
==================================== =========== ===========
worst SRAM input slew (target 0.45,  0.480 ns    0.435 ns
kit limit 0.5952)                    bank 1      bank 5
                                     ``A_WEN``   ``A_ADDR[1]``
worst SRAM output load (target 50,   39.76 fF    39.76 fF
kit limit 64)
bank 1 ``A_WEN`` slew                0.480 ns    0.073 ns
func setup, slow                     +0.111 ns   +0.119 ns
func hold, fast                      +0.084 ns   +0.089 ns
shift hold, fast                     +0.070 ns   +0.070 ns
insertion delay (limit 2.7)          2.552 ns    2.539 ns
register spread (limit 0.6)          0.470 ns    0.466 ns
SRAM offsets, error (limit 0.15)     -0.039 to   -0.042 to
                                     +0.042 ns   +0.049 ns
broadcast offset (limit 0.1)         0.040 ns    0.035 ns
hold and delay cell share            2.822%      2.833%
antenna diodes                       294         297
==================================== =========== ===========

The slew of bank 1's ``A_WEN`` was read with the final database and its
slow SPEF in an OpenSTA session; every other figure is from the flow's
reports and ``make clock-report``. The clock figures moved by up to
13 ps although the stage changed no clock cell: the rerouted nets moved
clock wires beside them. Every SRAM input is now under 0.45 ns. The six
slowest are bank address pins at 0.414 to 0.435 ns, five driven by
their bank's own address logic and one by a placement buffer; the eco
stage did not touch them, as they are within the target. The worst
paths keep their ends::

    func  setup slow  +0.12 ns  u_interp_lo.g_pair[3].g_two.sample_far[0] -> u_interp_lo.pair_even[75]
    func  hold  fast  +0.09 ns  u_bank_array.g_bank[0].u_sram.write_data[14] -> u_capture.hi_even[18]
    shift setup slow +24.73 ns  rd_ready -> rd_data[2]
    shift hold  fast  +0.07 ns  rd_data[27] -> scan_out[7]

Sign-off
========

The sign-off run inside ``make signoff`` gave::

    SIGNOFF PASS alehoof_acq: 30 passed; not applicable: lock, frozen, levels, faults

with setup slack +0.119 ns and hold slack +0.070 ns over both modes and
corners, 735,230 um2 of standard cells and 63.41 mW; ``electrical``
passed, and ``rebuilt`` found the built views equal to those committed
at ``928f118``. Every own script passed, and each bad-input run failed
as it must: the clock report (insertion 2.539 ns, spread 0.466 ns,
offsets within 49 ps, broadcast 0.035 ns, share 2.833%), scan shift
(8 chains), four-state simulation, capture latency (3 and 4 cycles),
floorplan check and the antenna check by layer (0 markers; with the 297
diodes taken out, 476 markers).

Run 21 is not a release: its checkout mixes two commits. Run 22 builds
the same change from an empty build at one commit.
