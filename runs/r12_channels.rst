.. ==========================================================
.. r12_channels.rst    Run 12, planned bank channels at placement
.. ==========================================================

=============================================
Run 12: Planned bank channels at placement
=============================================

Run 12 is three placements from empty builds at ``NUM_THREADS=4``, each
through ``make place``, on the synthesis of commit ``3ae4ae5``. That
commit maps the register arrays to flip-flops ahead of ``synth`` and keeps
every flip-flop to ``dfflibmap`` (the cause found in run 10), stores no
register bit with a constant or copied next state, and fixes the outline
at the RTL-freeze size. The rtl check, run with ``--only rtl`` on the
placed database of trial A, then passed: 4834 of 5090 next states proved
equal, the rest matched in 64 random runs of 20,000 cycles, and no
register was left without a partner.

Cause
=====

Run 11 left two kinds of SRAM pin over its Liberty limit::

    fail slew/func/slow_1p08V_125C: 11 pins over; worst u_bank_array.g_bank[0].u_sram.u_macro/A_DIN[48] 1.191 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_bank_array.g_bank[5].u_sram.u_macro/A_DOUT[37] 81.04 fF (at most 64)

The read data registers were free to leave their channel for the read
logic, and the write data reached all eight banks on one repaired tree
per bit, whose last branches ended at the pins on routed wire that the
placement estimate did not see.

Trials
======

- A: the flow of run 11 on the new synthesis.
- B: each bank's read data registers fixed in the channel strip at the x
  of their ``A_DOUT`` pins, and one write data buffer for each bit and
  pair driving that pair's ``A_DIN`` pins.
- C: B, with up to eight constant macro pins sharing a tie cell.

The table gives the placed figures. HPWL is summed over signal nets, and
the macro column counts nets with a macro pin.

========================= =========== =========== ===========
Figure                    A           B           C
========================= =========== =========== ===========
setup WNS, slow           +0.091 ns   +0.306 ns   +0.220 ns
standard-cell area        669,347 um2 668,037 um2 656,784 um2
congestion overflow       0           206         0
HPWL, all nets            2.321 m     2.636 m     2.267 m
HPWL, macro nets          0.289 m     0.338 m     0.082 m
HPWL, write buffer inputs \-          0.154 m     0.145 m
HPWL, read register nets  0.196 m     0.248 m     0.160 m
========================= =========== =========== ===========

Trial B overflowed on Metal5 (180 of 206), because each macro's 208
constant pins had a tie cell of their own (414 to a channel), which no
longer fitted the strip beside the registers and was placed up to the
channel's end. Sharing the tie cells (53 to a channel) freed the rows, and
trial C placed with less wire than A. Trial C's largest estimated SRAM
data pin slew was 0.749 ns (``A_ADDR[5]`` of bank 6, driven from the
other column's channel by a ``sg13g2_buf_1``), which the flow's SRAM views
now tighten against (section 6.7 of the implementation plan).

Commit ``2a5ef4b`` is trial C with the tightened SRAM views, and run 13
takes it through routing and sign-off.
