.. ==========================================================
.. integration.rst    Alehoof-ACQ chip integration notes
.. ==========================================================

=============================
Alehoof-ACQ Integration Notes
=============================

1 Design
========

Alehoof-ACQ is the acquisition memory and band recombiner of the
per-channel acquisition ASIC. It is delivered as one hard block,
``alehoof_acq``, in IHP SG13G2, with a die of 2372.64 x 1493.10 um and
nine SRAM macros inside. It takes the two ADC band paths at the west
edge, holds up to 64 segments around triggers, and sends each one
recombined to the host bridge at the east edge. Settings and descriptors
are reached over AHB-Lite at the north edge, and scan uses the south
edge. The behaviour at the ports and registers is defined in the
interface description.

The figures in this document come from run 29
(``runs/r29_release.rst``, fix stage and after at ``b4901f1`` on run
28's eco database), which builds release 1.7 with 32 clusters of spare
cells. The views committed under ``views/`` are run 29's. Sign-off of
run 29 gives setup +0.130 ns and hold +0.046 ns over both modes and
corners, and 66.28 mW at the typical corner. Every target of the
statement of work is met on this layout, the ``clk_smp`` insertion delay
with 9 ps to spare (section 11).

2 Hand-off views
================

``make views`` writes the views below into ``build/alehoof_acq/handoff/``
from the final routed database (``8_final.odb``, ``8_final.v`` and
``8_final.gds``). Each corner and mode is written by an OpenROAD session
of its own, because with both corners loaded the fast model takes the
slow clock-to-output.

================================ ==========================================================
File                             Contents and how it is made
================================ ==========================================================
``alehoof_acq.gds``              final layout with the kit's SRAM and standard-cell
                                 layouts merged, a copy of ``8_final.gds``
``alehoof_acq.v``                final netlist with scan chains, hold buffers and
                                 antenna diodes, a copy of ``8_final.v``
``alehoof_acq.lef``              abstract (``write_abstract_lef
                                 -bloat_occupied_layers``): signal pins, supply pins and
                                 an obstruction over the whole block on Metal1 to
                                 TopMetal2
``alehoof_acq_func_slow.lib``    timing models (``write_timing_model``) of mode ``func``
``alehoof_acq_func_fast.lib``    at the slow corner (1.08 V, 125 C) and the fast corner
                                 (1.32 V, -40 C)
``alehoof_acq_shift_slow.lib``   timing models of mode ``shift`` at the same corners
``alehoof_acq_shift_fast.lib``
``alehoof_acq_slow.spef``        parasitics extracted with the platform's rules, capacitance
``alehoof_acq_fast.spef``        scaled by 1.12 (slow) and 0.88 (fast)
``alehoof_acq_func.sdc``         constraints of each mode as read by the slow session,
``alehoof_acq_shift.sdc``        written back as plain SDC (``write_sdc``)
================================ ==========================================================

The timing models are written with the mode's constraints loaded but
without the ports' driving cell, which would otherwise count into every
arc. The driving cell is set again before the SDC is written. The SDC
can be read with the netlist, the SPEF and the kit's Liberty alone.
``make views-read`` (``scripts/views_read.tcl``) reads the views so in
OpenSTA, one session per corner and mode, and fails on a negative slack,
a slack that is not computed or a file that can't be read. With the
period of ``clk_smp`` cut to 4 ns in a copy of the ``func`` SDC it must
fail with a negative setup slack (``make views-read-bad``, -4.380 ns in
run 29). On the views of run 29 the read gave the slacks below.
Sign-off of the same database gave +3.065 ns for ``func`` setup at the
fast corner, +27.331 ns for ``shift`` setup and +0.046 ns for ``shift``
hold at the fast corner, and the same figures elsewhere.

======= ====== ============ ==========
Mode    Corner Setup ns     Hold ns
======= ====== ============ ==========
func    slow   +0.130       +0.239
func    fast   +2.373       +0.046
shift   slow   +25.319      +0.239
shift   fast   +27.310      +0.046
======= ====== ============ ==========

A read of the views differs from these figures only where a port budget
sets them. The port budgets are given against the mean clock arrival
through a register at that mean, named as the reference pin of
``set_input_delay`` and ``set_output_delay``. The written SDC names the
registers found at the slow corner: ``u_read_sequencer.next_stamp[11]``
for ``clk_smp``, ``u_ahb_slave.settle[0]`` for ``hclk`` and
``u_output_fifo.last_toggle`` for ``clk_rd`` in ``func``, and
``u_interp_hi.pair_even[31]`` in ``shift`` (run 29). At the fast
corner sign-off finds its own register at that corner's mean, so an
integrator who reads the SDC at the fast corner sees the port budgets a
few ps tighter or looser than sign-off did. That difference was not
measured for run 29. The table above gives the read of the views itself.

The LEF and the four Liberty files are also committed under ``views/``,
each headed by a line that names its generator. Sign-off (check
``rebuilt``) compares them with the files that ``make views`` has just
built, so a committed view never differs from the layout that it
describes.

The block carries spare cells for changes made in metal and vias only,
in 32 clusters placed among the logic (the Implementation Plan,
section 8). Release 1.6 is such a change on the routed database of
release 1.5. It moves no cell and changes no clock tree, port or pin.
The procedure and checks of such a change are given in Alehoof-ACQ
Metal-Only Changes.

3 Pins
======

Signal pins lie on the edges below. Positions are in die coordinates, as
placed in run 29 (the same as in runs 11, 16, 17, 19 to 24, 27 and 28). The pin placer
keeps each group within its region of the floorplan, so a later run can
move a pin within that region.

========== ============================================ ========== =========================
Edge       Ports                                        Layer      Position (um)
========== ============================================ ========== =========================
west       ``clk_smp``, ``rst_smp_n``                   Metal3     y 39.5 and 40.7
west       ``adc_*`` (68)                               Metal3     y 397.3 to 481.7
east       ``rd_ready``, ``rd_valid``, ``rd_data``      Metal3     y 367.1 to 408.7
east       ``clk_rd``, ``rst_rd_n``                     Metal3     y 480.5 and 481.7
north      ``hclk``, ``hresetn``                        Metal2     x 1755.8 and 1757.3
north      ``ahb_*`` (86)                               Metal2     x 1817.8 to 1940.2
south      ``scan_clk``                                 Metal2     x 410.9
south      ``scan_en``, ``test_mode``, ``scan_in``,     Metal2     x 1179.8 to 1204.3
           ``scan_out``
========== ============================================ ========== =========================

The LEF obstructs every routing layer over the whole block, so the chip
routes no signal across it. The abstract carries no antenna figures (see
section 11).

4 Supplies and power grid
=========================

The block has one supply, ``VDD`` (1.2 V nominal, 1.08 to 1.32 V over the
corners), and one ground, ``VSS``. The SRAM array supply ``VDDARRAY`` is
joined to ``VDD`` inside the block. The supply pins are horizontal
TopMetal2 straps across the whole width of the block, 2.2 um wide, on a
pitch of 75.6 um for each net: 19 ``VDD`` straps and 20 ``VSS`` straps,
alternating. Below them the block's grid uses TopMetal1 straps, Metal5
straps over the SRAMs and Metal1 rails. The LEF also shows the ends of
the TopMetal1 straps at the north and south edges as pins, which the chip
need not use.

The chip grid must connect to every TopMetal2 strap. The block's static
drop was measured with every strap fed at its pin shapes, and it rises if
straps are left unconnected.

The statement of work allows 3% of static drop on each rail, and the
drops of the chip grid and the block grid add. The block's own share,
measured by sign-off in run 29 at the workload run's power (66.28 mW at
the typical corner), is given below together with what remains for the
chip up to the block's pins.

====== ================== ===================== =====================
Rail   Block drop         Limit                 Left for the chip
====== ================== ===================== =====================
VDD    0.219% (2.63 mV)   3% (36 mV at 1.2 V)   2.78% (33.37 mV)
VSS    0.220% (2.64 mV)   3% (36 mV at 1.2 V)   2.78% (33.36 mV)
====== ================== ===================== =====================

These drop and power figures are estimates (section 11).

5 Clocks
========

The chip must supply the four clocks below. The three functional clocks
are asynchronous to each other. Every functional clock must run while
any of the resets is asserted.

============ ========= =============== ============ ==========================
Clock        Period    Source          Edge         Setup / hold uncertainty
============ ========= =============== ============ ==========================
``clk_smp``  8.51 ns   ADC             west, south  0.256 / 0.05 ns
                       deserializer    end
``hclk``     10.0 ns   fabric          north        0.30 / 0.05 ns
``clk_rd``   8.0 ns    host bridge     east         0.24 / 0.05 ns
``scan_clk`` 40.0 ns   test pad        south        1.2 / 0.05 ns
============ ========= =============== ============ ==========================

The port budgets of section 6 count from the mean clock arrival at the
block's registers, not from the clock pin. The chip's clock tree must
therefore drive each clock pin of the block earlier than the chip's own
registers by that arrival, so that the block's registers see the chip's
edge. The timing models hold the same delays as clock tree paths, and
chip timing that reads the models accounts for them. The figures of run
24 are given below: the mean register arrival at each corner from
sign-off (``scan_clk`` in mode ``shift``), the spread of the port
registers about that mean at the slow corner, and the shortest and
longest clock path of the slow model (rising edge).

============ ======= ======= ======= ============ ================
Clock        Mean,   Mean,   Mean,   Port         Model min / max,
             slow    typ     fast    registers    slow
============ ======= ======= ======= ============ ================
``clk_smp``  2.348   1.510   1.039   within 0.176 1.249 / 2.609
``hclk``     0.759   0.480   0.315   within 0.005 0.728 / 0.740
``clk_rd``   0.818   0.513   0.335   within 0.021 0.778 / 0.815
``scan_clk`` 3.110   1.973   1.329   within 1.095 1.984 / 3.396
============ ======= ======= ======= ============ ================

All figures are in ns. The shortest ``clk_smp`` path ends at the SRAM
clock pins, which are scheduled about 1.0 ns ahead of the registers
(Alehoof-ACQ Skew Schedule, section 2). The ``clk_smp`` port registers
furthest from the mean are the ADC data registers of both bands
(``u_capture.lo_data`` and ``hi_data``), up to 0.176 ns after it
(``hi_data``), so they sample the ADC inputs that much after the mean
arrival. Sign-off meets setup and hold at these ports in both corners
with the budgets of section 6. ``scan_clk`` reaches all three trees
through the clock muxes, so its arrival spreads more than any functional
clock's.

6 Port budgets
==============

Every port has a budget in both modes. The budgets in mode ``func`` are
given below, as delays after the clock edge at the block's mean register
arrival. An input delay range gives the earliest and the latest change
of the input, and an output delay the time that the chip needs after the
output is valid.

=================================== ========== ============== ============== ======
Ports                               Clock      Input delay    Output delay   Edge
=================================== ========== ============== ============== ======
``adc_*``                           clk_smp    0.4 to 3.4 ns                 west
``rd_ready``                        clk_rd     0 to 3.6 ns                   east
``rd_data``, ``rd_valid``           clk_rd                    3.6 ns         east
``ahb_*`` inputs                    hclk       0 to 5.0 ns                   north
``ahb_hrdata``, ``ahb_hreadyout``,  hclk                      5.0 ns         north
``ahb_hresp``
``hresetn`` release                 hclk       0 to 5.0 ns                   north
``scan_in[5:0]``, ``scan_out[5:0]`` clk_smp    0 to 2.128 ns  2.128 ns       south
``scan_in[6]``, ``scan_out[6]``     hclk       0 to 2.5 ns    2.5 ns         south
``scan_in[7]``, ``scan_out[7]``     clk_rd     0 to 2.0 ns    2.0 ns         south
``scan_en``, ``test_mode``          all three  as the chain                  south
                                               of each clock
=================================== ========== ============== ============== ======

``rd_ready`` reaches the readout output stage without a register, so it
has the least room inside the block (4.16 ns). The release of
``hresetn`` is timed against ``hclk`` at the address-phase capture
registers, which take the pin itself, with recovery and removal checks.
Its delay to its own synchroniser, and that of ``rst_smp_n`` and
``rst_rd_n`` to theirs, is bounded at 8.0 ns and not timed to a clock.
In ``func`` sign-off holds ``scan_en`` and ``test_mode`` at 0.

In mode ``shift`` (``test_mode`` and ``scan_en`` held at 1) every port
except ``scan_clk`` has an input or output delay of 0 to 10 ns against
``scan_clk``. In both modes the block assumes that every input is driven
like an ``sg13g2_buf_4`` and that every output drives 10 fF.

7 Resets and test mode
======================

Each functional domain has an active-low reset (``rst_smp_n``,
``hresetn``, ``rst_rd_n``). Each is asserted asynchronously and released
through a two-flop synchroniser inside the block. The chip must keep
the following rules.

1. Every assertion lasts at least 320 ns, with all three functional
   clocks running.
2. The resets can be driven together or alone, and asserted and released
   in any order.
3. ``rst_smp_n`` and ``rst_rd_n`` can be released at any time.
   ``hresetn`` is released on an ``hclk`` edge, as AHB-Lite requires,
   and reaches the pin within the 5.0 ns input budget of section 6,
   because the block captures an address phase in the first cycle after
   the release with registers on the pin.
4. ``test_mode`` is raised only with the functional clocks stopped low and
   ``scan_clk`` low. It is lowered only with all three resets asserted and
   ``scan_clk`` low, and the resets are then released as above. The clock
   muxes are plain multiplexers, and a switch at another time can give a
   register a short clock pulse.

What each reset does alone, and the first transfer that each port accepts
after it, are given in the interface description, section 3.

``adc_sync`` clears the 40-bit timestamp counter. The four chips of an
instrument share one time base only if ``adc_sync`` reaches all four in
the same ``clk_smp`` cycle, which the board and the chip's ADC path must
ensure.

8 AHB-Lite
==========

The block decodes the 12-bit ``ahb_haddr``, so it needs a 4 KB window in
the fabric's address map, selected by ``ahb_hsel``. The registers lie in
0x000 to 0x3FC, and every other address of the window ends with ERROR.
``ahb_hready`` is the bus's ready from the fabric's response mux, and
``ahb_hreadyout`` goes to that mux. The slave serves one access at a time
and inserts wait states while it crosses into ``clk_smp``. It accepts
32-bit transfers only, and serves bursts as single transfers.

9 Readout
=========

The readout port is a 32-bit valid/ready stream on ``clk_rd``. With
``rd_ready`` held at 1 the host receives up to one word per ``clk_smp``
cycle. The host must take each segment from its HEAD0 word and discard a
segment that ends without a LAST word, which happens only after a reset.

10 Scan
=======

``test_mode`` at 1 selects ``scan_clk`` for every register and holds the
internal resets released. ``scan_en`` at 1 then shifts the eight chains,
and at 0 the block captures on ``scan_clk``. No chain crosses a clock
domain of mode ``func``, so in ``shift`` every chain runs on the one
``scan_clk`` tree. The chains of run 29 are listed below. The 64 spare
flip-flops are stitched into chains 0 to 5 by their place.

========= ============ =================================== ========
Chain     Clock (func) Ports                               Length
========= ============ =================================== ========
0         ``clk_smp``  ``scan_in[0]``, ``scan_out[0]``     829
1         ``clk_smp``  ``scan_in[1]``, ``scan_out[1]``     829
2         ``clk_smp``  ``scan_in[2]``, ``scan_out[2]``     830
3         ``clk_smp``  ``scan_in[3]``, ``scan_out[3]``     829
4         ``clk_smp``  ``scan_in[4]``, ``scan_out[4]``     829
5         ``clk_smp``  ``scan_in[5]``, ``scan_out[5]``     830
6         ``hclk``     ``scan_in[6]``, ``scan_out[6]``     108
7         ``clk_rd``   ``scan_in[7]``, ``scan_out[7]``     66
========= ============ =================================== ========

The chains hold all 5,150 registers of run 29, the spare flip-flops
included, and a shift simulation through every chain passed on its final
netlist (``make scan-shift``).
The chain lengths follow the register count and are given again by the
scan report of each run. The SRAM macros are not on the chains, and
their BIST ports are tied inactive inside the block. In ``func`` the chip
must hold ``test_mode`` and ``scan_en`` at 0.

11 Limits of the models
=======================

The views rest on the models and methods below, and figures that depend
on them are estimates to that extent.

================================ ===============================================================
Item                             Limit
================================ ===============================================================
SRAM timing                      The kit's characterised slow and fast Liberty files. The fast
                                 SRAM view is characterised at -55 C while the standard cells'
                                 fast corner is -40 C, and the two are used together.
RC corners                       The kit's extraction rules are nominal only. The slow and fast
                                 SPEF are the nominal extraction with capacitance scaled by 1.12
                                 and 0.88.
timing models                    Port arcs and clock tree paths of the routed block in one mode.
                                 Paths inside the block and the crossings between its clocks are
                                 not in them. They hold only for the case analysis of their mode.
SDC                              Port delays name a register clock pin inside the block as
                                 reference pin, so the SDC applies to the netlist and not to the
                                 timing models. The reference registers are those at the mean
                                 arrival of the slow corner. Read at the fast corner, the port
                                 budgets move by up to 17 ps (section 2).
power and IR drop                Typical corner only (1.2 V, 25 C), with activity from a
                                 simulation without cell delays, so glitch power is left out.
                                 The SRAMs enter the drop analysis through their LEF supply pins
                                 and their typical Liberty power, so the drop inside a macro is
                                 not counted. Both figures are estimates.
metal fill and density           The block's GDS carries no metal fill, and sign-off's DRC ran
                                 without the kit's density rules (its note: density was not
                                 checked). The chip's fill step adds the fill over the block,
                                 and the chip's density check covers it there.
abstract LEF                     No antenna figures. Nets that cross the block's edge can break
                                 the antenna rule in the chip's GDS while the chip's own antenna
                                 check passes. The chip should place an ``sg13g2_antennanp``
                                 diode beside each gate that a block output drives and beside
                                 each block input.
clock figures                    From run 29's database at the slow corner, on the scaled
                                 nominal extraction. Every SRAM clock pin is within 23 ps of
                                 its scheduled offset, and the broadcast registers stand within
                                 0.070 ns of the mean register arrival. The latest register
                                 arrives at 2.691 ns, 9 ps inside the 2.7 ns target.
                                 The fast-corner figures are measured but not judged against
                                 the targets.
================================ ===============================================================
