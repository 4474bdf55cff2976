.. ==========================================================
.. plan.rst    Alehoof-ACQ floorplan, clocking and budgets
.. ==========================================================

===============================
Alehoof-ACQ Implementation Plan
===============================

1 Design
========

Alehoof-ACQ is implemented flat as one level, ``alehoof_acq``, in IHP
SG13G2 at 117.5 MHz. It holds about 31,000 standard cells and nine SRAM
macros. The behaviour at the ports is defined in the functional
specification and in the interface description. This document places that
function on silicon and derives the sizes and margins that the floorplan,
the clock tree and the power grid must keep.

1.1 Data flow
-------------

Samples enter at the west edge and results leave at the east edge. The two
ADC bands are registered at the ports and packed by ``capture`` into 64-bit
words, which pass through the write broadcast registers in the spine to
one of eight 512 x 64 banks. The banks stand in two columns on either side
of the spine. Each bank drives a read data register in the channel beside
its pin edge, and the read return mux in the spine brings the selected word
down to ``read_sequencer`` in the south band. From there the words flow
east through the two interpolators, the NCO mixer and the sum into the
output FIFO, whose read side drives the readout port. The segment table
and its 64 x 64 descriptor SRAM sit at the southeast corner, between the
sequencer and the FIFO that reports each accepted segment. The AHB-Lite
slave enters at the north edge and reaches the control registers through a
request/acknowledge bridge into ``clk_smp``.

1.2 Units
---------

The following table gives each unit with the region that holds it.

===================== =============== ==========================================
Unit                  Region          Main contents
===================== =============== ==========================================
``capture``           capture         ADC port registers, packers, holding
                                      words, slot write pointer, 40-bit
                                      timestamp counter
``bank_array``        spine,          eight ``sram_512x64``, bank arbiter,
                      channels        write broadcast registers, address
                                      steering, read data registers, read
                                      return mux
``segment_table``     output          ``sram_64x64`` descriptor wrapper, port
                                      arbiter, slot counters
``read_sequencer``    recombiner      descriptor fetch, read requests with
                                      retry, prefetch buffers, NCO seed
``interpolator`` x 2  recombiner      2 x ``TAPS`` multipliers (8 x 10 bits)
                                      per band, two histories
``nco_mixer``         recombiner      32-bit phase accumulator, cosine table,
                                      two mixer multipliers
``recombine_sum``     recombiner      sum, rounding, saturation, word packing
``output_fifo``       output          16 x 32-bit array, Gray pointers,
                                      ``clk_rd`` output stage
``control_regs``      control         settings, shadow, pending and active
                                      sets, descriptor snapshot
``ahb_slave``         AHB, control    AHB-Lite protocol (``hclk``), bridge
                                      (both sides)
===================== =============== ==========================================

2 Floorplan
===========

2.1 Outline
-----------

The outline is a 1.6:1 rectangle sized from 52% utilisation, counting
standard cells and macros over the core. The macro area follows from the
LEF sizes.

  banks        8 x 784.48 um x 191.34 um = 1,200,819 um2

  descriptor   784.48 um x 64.36 um      =    50,489 um2

  macros                                  = 1,251,308 um2 (1.251 mm2)

With about 0.62 mm2 of standard cells the core must hold
(1.251 + 0.62) / 0.52 = 3.60 mm2. A 1.6:1 rectangle of that area has a
height of sqrt(3.60 / 1.6) = 1.50 mm and a width of 2.40 mm, so the core
is 2400 x 1500 um. The utilisation is then 1.871 / 3.600 = 52.0%. The
cell area of the first synthesis sets ``TAPS`` (6 to 12) so that the
0.62 mm2 holds.

The outline was fixed at RTL freeze from the frozen netlist, whose
standard cells took 547,441 um2. At 52% the core then holds
(1,251,308 + 547,441) / 0.52 = 3,459,133 um2, which at 1.6:1 and on the
row and site grid gives the table below. ``flow/floorplan.tcl`` writes
these sizes as constants, so that a later synthesis change moves no
macro, pin or strap.

======= ===================== ============================
Outline Size (um)             Margin (um)
======= ===================== ============================
core    2352.48 x 1470.42     389 rows of 3.78, 4901 sites
die     2372.64 x 1493.10     10.08 east and west, 11.34
                              north and south
======= ===================== ============================

2.2 Regions
-----------

The core is divided into the regions below. Coordinates are in um from the
southwest corner of the core.

================ ==================== ============= ===================================
Region           x (um)               y (um)        Contents
================ ==================== ============= ===================================
capture          0 to 400             0 to 480      ADC port registers, packers,
                                                    timestamp, ``clk_smp`` root and
                                                    clock mux
recombiner       400 to 2000          0 to 480      read sequencer, prefetch, low-band
                                                    interpolator (west), high-band
                                                    interpolator (east), NCO, sum
output           2000 to 2400         105 to 480    segment table logic, output FIFO,
                                                    readout registers
descriptor SRAM  1615.52 to 2400      0 to 64.36    ``sram_64x64``
bank column W    10 to 794.48         495 to 1476   B0 to B3, channels 0 and 1
spine            800 to 950           480 to 1500   write broadcast, read return,
                                                    clock trunk
bank column E    955 to 1739.48       495 to 1476   B4 to B7, channels 2 and 3
control          1780 to 2400         480 to 1200   control registers, bridge
                                                    (``clk_smp`` side)
AHB              1780 to 2400         1200 to 1500  AHB slave, bridge (``hclk`` side)
================ ==================== ============= ===================================

The recombiner loses the part of its rectangle that the descriptor and its
pin-edge halo take (x above 1615.52, y below 104.36).

2.3 Macros
----------

Every macro is placed R0 or MX. The kit's macros have all signal pins on
the south edge in R0 (``A_CLK`` at x = 386.4 um from the macro's west
edge), so MX turns the pin edge north. Each pair of banks faces one
channel with its pin edges. The placement is given in the following table,
as the lower-left corner of the placed macro.

========== ======== ========= ========= ===========
Instance   x (um)   y (um)    Orient    Pin edge
========== ======== ========= ========= ===========
B0         10       495.00    MX        north
B1         10       786.34    R0        south
B2         10       993.32    MX        north
B3         10       1284.66   R0        south
B4         955      495.00    MX        north
B5         955      786.34    R0        south
B6         955      993.32    MX        north
B7         955      1284.66   R0        south
descriptor 1615.52  0         MX        north
========== ======== ========= ========= ===========

Word address bits [2:0] select the bank, so B0, B2, B4 and B6 hold the low
band and B1, B3, B5 and B7 the high band. Channel 0 lies between B0 and B1
(y 686.34 to 786.34), channel 1 between B2 and B3 (y 1184.66 to 1284.66),
and channels 2 and 3 likewise in the east column. B1 and B2 (and B5 and
B6) stand back to back with 15.64 um between their edges, which carry no
signal pins and are blocked for cells.

Every macro pin edge keeps a halo of 40 um. The descriptor's halo runs
along its north edge (y 64.36 to 104.36) and separates it from the
recombiner and the output region. ``A_DLY`` is tied to 1, ``A_BM`` to all
ones and the BIST inputs inactive, with the tie cells in the channels.
``VDDARRAY`` joins ``VDD``.

2.4 Channels
------------

Each 100 um channel holds both facing banks' read data registers, their
address and enable steering, the buffers of the broadcast write data and
the tie cells. With a 40 um halo on both pin edges a strip of five rows
(18.9 x 784.48 um) is left for cells. This is finding D2 of the design
review.

The strip is planned at placement (``flow/bank_channels.tcl``), from the
bank instances and their pins, before global placement.

1. Each bank's 64 read data registers (``bank_word``) are placed in the
   two rows next to their bank, each at the x of its ``A_DOUT`` pin, so
   that every ``A_DOUT`` net is about 45 um long.
2. Each pair gets one ``sg13g2_buf_2`` for each write data bit in the
   middle row, at the x of its ``A_DIN`` pins. It drives the pins of both
   banks (about 100 um of wire), while the register ``write_word`` drives
   the four buffers of its bit through a tree that repair builds.
3. The constant macro pins (``A_BM``, ``A_DLY`` and the BIST port) share
   tie cells, up to eight pins each (the library's fanout limit). The
   ``A_BIST_ADDR`` pins are the exception and keep a tie cell each, because
   each carries up to 13.7 um2 of Metal2 inside the macro ahead of a
   0.20 um2 gate, and neighbouring address pins joined on Metal2 would
   break the kit's antenna rule for a gate without a diode. A pair then
   goes from 414 tie cells to 69.

The planned cells are fixed through global placement and scan stitching
and then set free, so that repair and legalisation move them only where a
cell is resized. The rows then hold about 70% of cells: 128 scan
flip-flops of 16.8 um, 64 buffers and 69 tie cells take 2,430 um of the
3,922 um of rows, and the steering, clock and repair cells take part of
the rest.

The 15.64 um gap between the two pairs of a column faces no macro pins.
It is a placement blockage, because cells placed there sit far from their
logic and pull long nets across the banks (575 cells were placed there in
run 7).

2.5 Pins
--------

The pins are placed on the edges below, next to the region that they
serve. Positions are core coordinates projected onto the die edge.

========== ============================================ =====================
Edge       Ports                                        Span (um)
========== ============================================ =====================
west       ``adc_*`` (68), ``clk_smp``, ``rst_smp_n``   y 0 to 480
east       ``rd_*`` (34), ``clk_rd``, ``rst_rd_n``      y 105 to 480
north      ``ahb_*`` (86), ``hclk``, ``hresetn``        x 1780 to 2400
south      ``scan_*``, ``test_mode`` (18), ``scan_clk`` x 0 to 1600
========== ============================================ =====================

``clk_smp`` is placed at the south end of the west pins, where the ADC
deserializer delivers it. The south pins stay west of the descriptor SRAM.

3 Clocking
==========

3.1 Clock structure
-------------------

Each functional clock enters through a ``clock_mux`` next to its pin,
which selects ``scan_clk`` while ``test_mode`` is 1. The ``clk_smp`` root
is in the capture region. From there a trunk runs east along the top of
the south band and north up the spine, on Metal5 and TopMetal1 with a
non-default rule (double width and spacing). The nine macro clock pins
hang on trunk taps, which run from the spine along each channel to the
``A_CLK`` pins at x = 396.5 um (west column) and x = 1341.5 um (east
column), and along the descriptor's halo to x = 2002.0 um. Registers hang
on leaf clusters of at most eight sinks, so that no leaf net spans more
than one small placement cluster and the register spread stays inside its
0.6 ns window. ``hclk``, ``clk_rd`` and ``scan_clk`` get conventional trees
inside their regions. Clock gates are ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper. They stay off the register tree: a second root
buffer drives repeated lines along the south band to the regions where
the gates stand, and delay cells ahead of each gate bring its registers
to the mean register arrival (the skew schedule gives the details). The
64 write data registers of the banks likewise leave the register tree:
lines from the same root buffer reach two taps of their own along
bank 0's south edge, each trimmed to the mean. A tree buffer that the
tree builder places across a bank from all of its leaves is moved to the
leaves' side, so that the placement estimate sees the crossing.

3.2 Insertion budget
--------------------

Every ``clk_smp`` sink must see at most 2.7 ns of insertion delay,
scheduled offsets included, and registers without an offset must lie
within 0.6 ns of each other. The budget is divided as follows.

1. The farthest ``clk_smp`` registers are in the northeast corner of the
   control region, about 3.6 mm of trunk and leaf routing from the root.
   Three or four buffer levels below the trunk are needed for leaf clusters
   of eight. The mean register arrival is planned at 2.2 ns.
2. With a window of 0.6 ns around that mean, registers arrive between
   1.9 and 2.5 ns. This leaves 0.2 ns below the 2.7 ns limit for a late
   offset or for the 150 ps tolerance.
3. The macro clock pins arrive 1.0 ns before the mean, at 1.2 ns, and
   with the 150 ps tolerance between 1.05 and 1.35 ns.
4. The longest macro tap (B3 and B7, then the descriptor) is about 2.4 mm
   from the root. The 1.2 ns must carry the clock mux, the root buffer and
   that trunk, which is why the macro offset cannot grow much beyond
   1.0 ns without raising the mean register arrival.

These figures are estimates until the clock tree is built. The measured
arrivals go into the skew schedule.

3.3 Macro clock offset
----------------------

The slow-corner Liberty of the bank macro
(``RM_IHPSG13_1P_512x64_c2_bm_bist``, 1.08 V, 125 C) and its fast-corner
Liberty (1.32 V, -55 C) give the figures below. The first column is taken
at the smallest slews of the tables (8 ps), and the range covers the whole
table.

============================== ============ ============== ============
Arc                            Slow, 8 ps   Slow, table    Fast, table
============================== ============ ============== ============
``A_CLK`` to ``A_DOUT``        6.42 ns      6.31 to 6.73   2.32 to 2.48
hold, ``A_DIN``                1.05 ns      0.41 to 1.22   0.08 to 0.48
hold, ``A_ADDR``               0.85 ns      0.17 to 1.38   -0.01 to 0.64
hold, ``A_WEN``, ``A_MEN``,    0.37 to      -0.17 to 0.94  -0.14 to 0.49
``A_REN``                      0.41 ns
setup, ``A_WEN``, ``A_MEN``    0.31 to      -0.22 to 0.97  -0.17 to 0.51
                               0.46 ns
setup, ``A_DIN``, ``A_ADDR``   -0.94 to     -1.27 to -0.07 -0.54 to 0.12
                               -0.59 ns
============================== ============ ============== ============

The clock-to-output is 6.48 ns at 0.11 ns of clock slew and 10 fF of load,
which is the figure used below. The descriptor macro
(``RM_IHPSG13_1P_64x64_c2_bm_bist``) has the same input constraints to
within 1 ps and a shorter clock-to-output (5.15 to 5.46 ns), so the banks
set the offset.

Hold rises with the clock slew at ``A_CLK`` (``A_DIN`` 1.22 ns and
``A_ADDR`` 1.38 ns at 0.6 ns), so the macro clock pins must be driven with
a sharp edge. The fast-corner macro Liberty is characterised at -55 C
while the standard cells' fast corner is -40 C. The two are used together
as the fast corner.

The read path sets the need for an early macro clock. With the macro and
the read data register on the same arrival, the read word leaves the macro
6.48 ns after the clock, or 6.80 ns with the 5% derate. Of the 8.51 ns
period, 8.51 - 6.80 - 0.256 = 1.45 ns remain, about 1.2 ns after the read
data register's setup time and the wire. The divergent clock paths and the
register spread can take 0.3 to 0.5 ns of that.

The write side needs the same direction. The broadcast registers launch
address, data and enables one cycle ahead of the macro edge, and the
shortest path to a macro pin is about 0.43 ns (scan flip-flop clock to
output of 0.27 ns or more, then steering and wire). At equal arrival the
``A_DIN`` hold of 1.05 ns plus 0.05 ns of uncertainty fails by 0.67 ns on
every data pin of every macro.

Moving every macro clock pin 1.0 ns ahead of the mean register arrival
serves both paths. The checks below use 0.25 ns for the read data
register's setup and wire, and 0.6 ns for the longest path from a
broadcast register to a macro pin.

========================= ======================================== =========
Check                     Calculation                              Slack
========================= ======================================== =========
read into read register   8.51 + 1.0 - 6.80 - 0.256 - 0.25         2.2 ns
``A_DIN`` hold, nominal   0.43 + 1.0 - 1.05 - 0.05                 0.33 ns
``A_DIN`` hold, worst     0.43 + (1.0 - 0.15 - 0.1 - 0.17) - 1.10  -0.09 ns
macro input setup         8.51 - 1.0 - 0.6 - 0.46 - 0.256          6.2 ns
========================= ======================================== =========

The worst hold line stacks the 150 ps tolerance, a broadcast register
0.1 ns early and 5% derate on the divergent clock paths (0.17 ns). The
broadcast registers are therefore kept within 0.1 ns of the mean arrival,
and delay cells on the nearest macro inputs are budgeted at 2% of the
cell area (section 6.4). The cost of the offset falls on macro input
setup, which has over 6 ns of slack because requests are granted one cycle
ahead and registered. A smaller offset leaves every data pin short of
hold, and a larger one pushes the macro taps below the delay that the
trunk needs to reach them (section 3.2). At the fast corner the offset
shrinks with the tree delay, and the macro's 0.41 ns hold is covered by
the same margin. As built (run 22), the broadcast registers stand
within 0.035 ns of the mean at the slow corner. The 64 write data
registers reach it through two taps of their own (Alehoof-ACQ Skew
Schedule, section 1), since on the register tree they stood up to
0.148 ns after the mean in run 17, and sign-off's hold check passes at
both corners.

The tree stage sets each macro tap on estimated clock wires, but the
routed leaf nets moved the mean register arrival 0.34 ns later in run 11
while the taps moved little. The ``eco`` stage therefore trims every tap
on the extracted slow-corner parasitics before its repair. A tap whose
macros arrive more than 0.06 ns early of the mean plus the offset gets a
delay cell ahead of its driver (``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd1_1`` or ``sg13g2_buf_1``, for 0.45, 0.25 or 0.13 ns),
and a tap more than 0.06 ns late loses the delay cell that the tree stage
put there.

3.4 One-cycle loops and other offsets
-------------------------------------

The bank arbiter's grant state and the NCO phase accumulator feed
themselves in one cycle and accept no offset. Each must close in 6.0 ns at
the slow corner once placed. Further offsets are added only where a timing
report shows the need, and each goes into the skew schedule with the paths
it serves and its measured arrival. Every offset bought for setup is paid
back as fast-corner hold.

4 Power grid
============

The grid is made of the layers below. TopMetal2 carries the block's
supply pins, and signals route on Metal1 to TopMetal1.

========== =========== ===================================================
Layer      Direction   Use
========== =========== ===================================================
Metal1     horizontal  standard-cell rails (``VDD``, ``VSS``)
Metal5     horizontal  straps over every SRAM, across its Metal4 supply
                       pins (``VDD``, ``VDDARRAY``, ``VSS``)
TopMetal1  vertical    straps over the whole core, connected down to
                       Metal1 and Metal5
TopMetal2  horizontal  straps and block supply pins (``VDD``, ``VSS``)
========== =========== ===================================================

The static drop must stay within 3% on each rail, which is 36 mV on
``VDD`` and on ``VSS`` at the typical 1.2 V supply. This is the block's
share of the chip's budget, because the drops of the chip grid and the
block grid add. The largest single load is the bank write, 80 pJ per
access at the typical corner, and capture writes one bank every cycle
(9.4 mW at 117.5 MHz). Sequencer reads add about 2 mW (69 pJ, one word
per band every eight cycles). The Metal5 straps over the bank columns must
therefore be dense enough that a bank at the far end of a column draws its
current without a long Metal4 path. The drop is checked at the workload
run's activity.

5 Scan
======

Every register is a scan flip-flop in one of eight chains. No chain
crosses a clock domain, and chains are stitched by location. A chain never
ends on the first stage of a synchroniser. The chains are listed below.

======= ============ ===================================================
Chain   Clock        Registers
======= ============ ===================================================
0 to 5  ``clk_smp``  capture, bank array, segment table, recombiner,
                     FIFO write side and array, control registers
6       ``hclk``     AHB slave and the bridge's ``hclk`` side
7       ``clk_rd``   FIFO read side, readout registers
======= ============ ===================================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The six ``clk_smp``
chains are balanced in length. In shift mode (``test_mode`` and
``scan_en`` both 1) every register is clocked by ``scan_clk`` through the
clock muxes, clock gates are held open by ``scan_en`` on their test input,
and the reset synchronisers are bypassed so that the internal resets stay
released.

6 Sizes and margins
===================

6.1 Capture latency
-------------------

The latency runs from a word's last sample at the pins to its bank write.

1. The port register takes the last beat at the first edge.
2. The write broadcast register takes the completed low-band word at the
   second edge.
3. The macro writes it at the third edge.
4. The high-band word of the same pair waits one cycle behind the low-band
   word, because only one bank is written per cycle.

The latency is 3 cycles for the low band and 4 for the high band, one
cycle inside the limit of 5. Contention cannot lengthen it, because
capture has priority at the bank arbiter.

6.2 Output rates
----------------

The datapath takes one beat per cycle (one input sample per band) and
gives two output samples per cycle. Only the two header words of a segment
cost cycles, because the next segment's descriptor fetch, seed and warm-up
overlap the current segment's tail.

========================= ================ ================ ==============
Case                      Samples          Cycles           Rate
========================= ================ ================ ==============
segment body, capture     2 per beat       1 per beat       2.00
idle
k = 4, ``TAPS`` up to 9   2 x 8 x 7 = 112  56 + 2 = 58      1.93
k = 4, ``TAPS`` above 9   2 x 8 x 6 = 96   48 + 2 = 50      1.92
========================= ================ ================ ==============

At k = 4 a slot holds 8 words of each band, of which one (two above
``TAPS`` 9) is the warm-up. Both rates stay above the 1.9 limit at the
smallest slot size, and larger slots only dilute the header cost. The rate
holds with capture writing every cycle because a denied read is retried
in the next cycle, when capture has moved to the next bank. A read is thus
delayed by one cycle at most, while the sequencer needs one word per band
every eight cycles and the prefetch holds three (four).

6.3 Output FIFO depth
---------------------

The FIFO must hold every word in flight for one word per cycle. A word
written at one ``clk_smp`` edge is seen by the read side after the write
pointer's three-flop synchroniser (up to 24 ns at 8.0 ns), loaded into the
output stage one ``clk_rd`` cycle later, and its entry is seen free by the
write side after the read pointer's synchroniser (up to 25.5 ns). The
write side therefore sees up to about 8 words as occupied that the host
has already taken. The sequencer issues a beat only while the FIFO can
take every word in flight in the datapath, so ``DATAPATH_LATENCY`` plus
this round trip must not exceed the 16 entries. ``DATAPATH_LATENCY`` must
be 8 cycles or less, otherwise the idle rate falls below 2.0. This is
finding D1 of the design review.

6.4 Hold buffers
----------------

Hold buffers and delay cells must stay under 8% of the standard-cell area,
which is about 49,600 um2 or some 3,000 ``sg13g2_dlygate4sd3_1`` cells
(16.3 um2, 0.54 ns or more at the slow corner). Of this, 2% (12,400 um2,
about 760 cells) is set aside for macro inputs. The register-driven macro
inputs are 76 per bank (9 address, 64 data, 3 enables) and 73 on the
descriptor, 681 in all, so the share covers one delay cell on every macro
input even though only the nearest should need one. The other 6% covers
register-to-register hold at the fast corner, which grows with every
offset bought for setup.

6.5 Region densities
--------------------

The recombiner holds the multiplier array and is the densest region. Its
area is 1600 x 480 um less the descriptor and halo corner
(384.48 x 104.36 um), or 0.73 mm2. The planned 0.36 mm2 of cells gives
49% at synthesis, which leaves room for the clock tree, repair buffers and
hold cells. The other regions share the remaining 0.26 mm2 of cells over
1.44 mm2 and stay far below that. The measured densities come from the
placement density map in ``runs/``.

6.6 Timing targets before routing
---------------------------------

At the end of the trial netlist, the placed slack at the slow corner in
``func`` must be within 5% of the ``clk_smp`` period (-0.43 ns). Every
figure in this section was derived before placement and is an estimate
until it is measured.

6.7 Repair margins
------------------

The flow repairs with margins that the routed layout of run 7 showed to
be needed. The SRAM views that the flow reads tighten the macros' pin
limits to about 75% of the kit's (input slew 0.45 of 0.5952 ns at the slow
corner and 0.29 of 0.38 ns at the fast one, output load 50 of 64 fF), so
that placement, the clock tree and the ``eco`` stage repair with room for
the routed parasitics. Sign-off reads the kit's own views. Nets are repaired to a slew of 1.0 ns, against 2.5 ns in the
kit's Liberty, because weak cells on long nets lost up to 1.6 ns of slack
between placement parasitics and the extracted layout. Setup is repaired
after the clock tree with 0.3 ns in hand. After detailed routing the
``eco`` stage repairs in two passes on parasitics extracted from the
routed layout, and routes only the changed nets again. The ``func`` pass
repairs slew and capacitance, gives each SRAM pin that stays over the
tightened limit on the extracted layout a buffer of its own, and repairs
setup and hold. It judges the SRAM pins against the tightened limits, not
the kit's, since a pin between the two has lost the planned margin (bank
1's ``A_WEN`` at 0.480 ns in runs 19 and 20, 0.073 ns with its own buffer
from run 21). The
``shift`` pass repairs hold with every register on ``scan_clk``, where the
crossings between the functional clocks become timed paths. Hold is
repaired with 0.05 ns in hand, because rerouted nets read worse than
their estimates. Both passes end with antenna rounds at 64% of the kit's
cumulative limits, because the router's check leaves out the Metal2
inside the SRAM pins (up to a ratio of 69 of the 200 allowed) and the
Metal1 of a cell's own input pin.

The ``fix`` stage then reads the eco stage's final extraction in
``shift`` mode and changes only the pins that the eco stage's reroute left
past a limit. It puts delay cells ahead of the ``A1`` pin of a clock mux
whose registers arrive more than 0.6 ns before the mean register arrival
in ``shift`` mode, where sign-off holds the port registers within 1.2 ns
of it. A buffer of the ``clk_smp`` register tree whose registers all
arrive more than 0.23 ns after the mean, and that lies within 150 um of
a late leaf tap, is fed from the net ahead of that tap's driver, through
one of the tree builder's dummy loads below it, since the bank channels
have no free site for a new cell. It gives a buffer to an SRAM input over
the kit's slew limit and a delay cell to a register pin within 0.02 ns of
a hold miss, and routes the changed nets again with the same antenna
rounds.

The stages time ``scan_en`` as a free input, so that repair gives it a
buffer tree and hold repair covers the scan paths of shift mode too. Its
budget against each clock then binds only towards that clock's registers.
Sign-off holds ``scan_en`` by case analysis in each mode.

7 Area by stage
===============

The standard-cell area grows by 34.5% from synthesis to the final
database, from 546,481 um2 to 735,231 um2. The table below gives the area
at the end of each stage of run 23 (commit ``9064650``), summed over the
cell footprints in the stage's database. Macros are not counted, nor are
the 105,399 filler cells (1,120,978 um2) that the finish stage adds.
Figures are rounded to 1 um2.

================= ================ ========= ======== ==============================================
Stage             Database         Area um2  Change   Cause
================= ================ ========= ======== ==============================================
synthesis         ``2_floorplan``  546,481            31,513 logic cells, 5,085 of them registers,
                                                      and 5,391 tie cells. The 7,993 buffers that
                                                      ABC inserts (77,573 um2) are removed at the
                                                      floorplan.
scan              ``2_scan``       620,233   +73,752  5,085 registers become scan flip-flops
                                                      (``sg13g2_sdfrbpq_1``, +73,810), and the 8
                                                      tie cells on ``scan_out`` go (-58).
power grid        ``3_pdn``        620,233   0
placement         ``4_place``      655,906   +35,673  4,771 repair buffers (+39,518), 208 port
                                                      buffers (+3,019), 256 channel write data
                                                      buffers (+2,322) and resizing (+1,294).
                                                      1,444 tie cells merge into shared ties in
                                                      the channels (-10,480).
clock tree        ``5_1_cts_tree`` 710,621   +54,715  ``clk_smp`` register tree with its trunk,
                                                      macro taps and dummy loads, 935 cells
                                                      (+35,863). Gate lines and gated branches,
                                                      368 cells (+16,170). ``hclk`` and
                                                      ``clk_rd`` trees, 38 cells (+1,637). Write
                                                      data taps, 24 cells (+1,045).
clock tree repair ``5_cts``        713,222   +2,601   123 delay cells ahead of the clock gates
                                                      and 2 larger clock buffers (+1,187), 48
                                                      repair buffers (+949), 23 hold cells
                                                      (+376) and resizing (+91).
global routing    ``6_groute``     727,538   +14,316  799 hold cells (+13,047) and 233 antenna
                                                      diodes (+1,268).
detailed routing  ``7_route``      727,745   +207     38 antenna diodes.
eco, ``func``     ``7_eco_func``   728,409   +664     31 repair buffers (+330), 19 antenna diodes
                                                      (+103), resizing (+91), clock gate trims
                                                      (+74) and 4 hold cells (+65).
eco, ``shift``    ``7_eco``        735,231   +6,822   415 hold cells (+6,784) and 7 antenna
                                                      diodes (+38).
finish            ``8_final``      735,231   0        Filler cells only.
================= ================ ========= ======== ==============================================

Over all stages the growth of 188,750 um2 falls on the causes below. The
clock report counts the hold cells together with the delay cells of the
gate lines and their trims, 1,279 cells and 20,827 um2 (2.83%).

============================================= ========
Cause                                         um2
============================================= ========
scan flip-flops                               +73,810
clock tree, gate lines and their delay cells  +55,976
repair buffers                                +40,797
hold cells                                    +20,272
port buffers                                  +3,019
channel write data buffers                    +2,322
antenna diodes                                +1,617
resizing                                      +1,475
tie cells shared in the channels              -10,538
============================================= ========

The two largest steps are the scan flip-flop, 14.5 um2 larger than the
plain one, and the clock tree, whose buffers are nearly all
``sg13g2_buf_16`` (45.4 um2 each).

8 Spare cells
=============

8.1 Cluster contents
--------------------

From release 1.5 the block carries spare cells, so that a functional
change can be made on the masks already made by changing metal and vias
only. The spares stand in clusters, each of the cells below. The area is
that of all cells of a row. Every data
input and every spare D is tied low by a tie cell of its own cluster, with
at most 8 loads a tie cell, as the kit's fanout limit allows.

===================== ===== ========== ============================================
Cell                  Count Area um2   Use
===================== ===== ========== ============================================
``sg13g2_sdfrbpq_1``  2     127.0      state, scan type with reset
``sg13g2_nand2_1``    3     21.8
``sg13g2_nor2_1``     3     21.8
``sg13g2_inv_1``      4     21.8
``sg13g2_a21oi_1``    2     18.1
``sg13g2_o21ai_1``    2     18.1
``sg13g2_mux2_1``     1     18.1
``sg13g2_xor2_1``     1     14.5
``sg13g2_buf_1``      1     7.3        short wire, delay
``sg13g2_buf_4``      1     14.5       long wire, repair
``sg13g2_tielo``      5     36.3       ties of the 37 inputs
===================== ===== ========== ============================================

A cluster holds 25 cells and 319 um2. The recipe stands in
``flow/spare_recipe.tcl``, which the insertion and the spare report both
read.

8.2 Count and placement
-----------------------

The block carries 32 clusters, 800 cells and 10,219 um2, about 1.4% of
the standard-cell area. That is enough for two or three changes of the
size of ``STATUS.LOST`` (section 9.3) in any one region.

The clusters are placed by ``flow/spares.tcl`` in the placement stage,
after global placement and ahead of scan stitching. The script takes
every placed logic cell, seeds 32 centres by farthest-point selection so
that the outlying logic (bank channels, spine, pin rows) gets a centre,
and then moves each centre to the mean of its cells for six rounds. A
centre that keeps fewer than 50 cells is moved to the far edge of the
largest cluster. Each cluster is dropped at the logic cell nearest its
centre, and detailed placement spreads it round that spot. The clusters
therefore follow the density of the logic: most fall in the south band
(capture, recombiner, output) and the east control column, and some in
the spine and the bank channels.

``make spare-report`` lists each cluster on a database with its region,
place, spread and the spares in use, and gives the distance from every
logic cell to the nearest cluster. On the final database of run 24 the
median distance is 95 um, 99% of the cells lie within 196 um and the
farthest 439 um away. Legalisation spreads a cluster that falls in a
bank channel along the channel's narrow strip: cluster 9 of run 24
spans 500 um of the west channel, so a change there uses spares some
way apart.

8.3 Clock, reset and scan
-------------------------

A spare flip-flop is connected in the base as the register of a change
would be, so that a change moves no clock, reset or scan wire:

* its clock pin is on the ungated ``clk_smp`` net behind the clock mux,
  so the tree stage gives it a leaf of the register tree like any other
  register of the domain;
* its ``RESET_B`` is on the ``clk_smp`` reset of the control registers;
* its D is tied low, and scan stitching takes it into one of the
  ``clk_smp`` chains by its place, with ``SCD`` and ``SCE`` like every
  other scan flip-flop.

In the base a spare flip-flop therefore captures 0 in every functional
cycle and shifts in its chain. A change that uses it connects D and its
Q, and the chain is unchanged. There is no spare register on ``hclk`` or
``clk_rd``, and a spare pair can't stand in for a synchroniser that the
crossing check would accept, so a change that needs state in those
domains needs a new base.

8.4 Keeping the spares
----------------------

The spare gates, their tie cells and the tie nets are marked dont_touch
as they are created, so that repair, the tree stage and the eco stage
neither remove, resize nor buffer them. The supplies are connected before
that, since ``global_connect`` skips dont_touch cells. The spare
flip-flops stay free, because the tree builder stops on a dont_touch
register. Their only timed path is the scan shift from Q to the next
SCD, which hold repair may buffer like any other link. The spare report
fails if a cluster has lost a cell or holds another master, or if a
spare flip-flop has left its chain.

9 Metal-only changes
====================

9.1 Procedure
-------------

A change is made in metal and vias on the routed database of the base.
Its RTL and bench changes stand as patches in ``eco/NAME/``, which make
applies to a copy of the sources in the ECO build folder, while
``rtl/``, ``tb/`` and the flow stay as the base's, so that make still
rebuilds the base's database. The ECO script, ``eco/NAME/eco.tcl``,
works on the base's ``8_final.odb``:

1. Find the nets that the change joins by the names of registers, and
   check the masters of the gates that it rewires.
2. Take the free cluster that holds every kind of cell needed and whose
   first free flip-flop lies nearest the mean place of the pins on the
   joined nets.
3. Disconnect the spares from their tie nets and connect them.
4. Destroy the wires of every net whose pins changed, route them again
   with an incremental global route and a detailed route, and check
   antennas.

No cell is added, moved or resized, so every layer below Metal1 stays as
it was. Timing and electrical repair, where needed, use spare buffers and
wiring only. Antenna diodes can't be added: a net that breaks the
antenna rule must be routed on a higher layer or split by a spare buffer.

9.2 Checks
----------

The ECO has its own sign-off configuration with the same limits. Its
``rtl`` check compares the patched RTL with the ECO netlist, and
``equiv`` the netlist with the patched RTL synthesised again. Its
``[frozen]`` table holds the base's placement, base layers, clock tree,
pins and outline. ``make gds-base-layers`` compares the base GDS with the
ECO GDS layer by layer and fails on any difference below Metal1. The
project's own scripts run on the ECO database as on the base.

9.3 STATUS.LOST
---------------

The first change adds the sticky flag ``STATUS.LOST`` (the Interface
Specification, section 7.2). In the RTL it is a register in the control
registers, on ``clk_smp`` and its reset, set by

    trigger & CTRL.ARM & !open & !slot_avail

and cleared by a write that sets ``CTRL.ARM`` from 0 to 1. ``trigger``
is ``adc_trigger`` at the port register, one for both bands. The base
has no net for ``slot_avail``. The open flag (``capture_busy``) is set by
``CTRL.ARM & !open & slot_avail`` and cleared only while it is 1, so with
no slot open its next state equals ``CTRL.ARM & slot_avail`` and its D
net serves. The clearing write is the next state of ``CTRL.ARM`` at 1
while its present state is 0. Since the flag can only be set with
``CTRL.ARM`` at 1 and only cleared with it at 0, the next state reduces to

    CTRL.ARM ? lost | (trigger & !open & !open_next)
             : lost & !arm_next

The read data register is on ``clk_smp``. The flag reads through the
first input of the o21ai that qualifies bit 2 of the read data, ORed
with ``lost`` and the ``STATUS`` address decode, which is found where it
meets ``capture_busy`` in bit 1's read mux. In the base bit 2 of
``STATUS`` is 0, so the OR adds the flag to ``STATUS`` reads alone. That
the decode net is the full decode, and the whole patch, are proved by the
ECO's ``rtl`` and ``equiv`` checks, and the bench reads every register
on the ECO netlist (``gatesim``). The change uses these spares of one
cluster.

============== ========================================== ===============
Spare          Function                                   Drives
============== ========================================== ===============
sdfrbpq_1      the flag                                   Q: ``lost``
inv_1          ``!lost``
nor2_1         ``!open & !open_next``
nand2_1        ``!(trigger & !open & !open_next)``
nand2_1        ``lost | set``, with ``CTRL.ARM`` at 1      mux A1
nor2_1         ``lost & !arm_next``, with it at 0          mux A0
mux2_1         next state, selected by ``CTRL.ARM``       flag D
a21oi_1        ``!(lost & hit_status | bit 2)``
inv_1          bit 2 of the read data                     o21ai A1
============== ========================================== ===============

This change was release 1.6, made on release 1.5. From release 1.7 the
flag is part of ``rtl/`` and is synthesised with the rest of the block,
so every spare cluster of release 1.7 is free.
