.. ==========================================================
.. r13_channel_route.rst    Run 13, planned channels through routing
.. ==========================================================

================================================
Run 13: Planned channels through routing
================================================

Run 13 is ``make route NUM_THREADS=4`` from an empty build at commit
``769f2d5``, with trial C of run 12 (commit ``3ae4ae5`` plus the channel
plan, without the tightened SRAM views) beside it as run 13b. Both were
stopped in detailed routing.

Tree
====

The tree stage met timing, but the clock report on its estimate failed
insertion and spread.

============================ ============
Figure                       Run 13
============================ ============
placed setup WNS, slow       +0.109 ns
tree setup WNS, slow         +0.285 ns
tree hold WNS, fast          +0.050 ns
insertion delay, max         2.806 ns
register spread              0.866 ns
============================ ============

The latest register was ``u_interp_hi.spare[53]`` (+0.715 ns from the
mean)::

    net18883 driver wire18876 sg13g2_buf_8 at 1204800 1224720 fanout 1
       load u_interp_hi.spare\[53\]$_DFF_P_ at 881280 975240

The top byte of the high band's spare history (``spare[48..55]``) was
placed 880 um from the other 48 registers of its clock gate, so the
gate's tree reached it over a long repeated leg. Five registers moved
together onto one leaf by the outlier step also arrived 0.1 ns later
than before. Commit ``cd111c7`` moves gated registers more than 500 um
from their gate's other registers to them before the tree is built and
undoes any outlier move that makes a register later. On this placement
the estimate then gives 2.242 ns of insertion and 0.301 ns of spread.

Routing
=======

Run 13 stalled in its first detailed route at 414 violations after ten
iterations, all within x 1200 to 1500 um and y 400 to 700 um, over bank 4
and just south of it::

      229 violation type: Short
      174 violation type: Metal Spacing
      212 Metal4, 150 TopMetal1, 38 Metal5

Run 13b routed clean in its first detailed route and stalled in its
first antenna round at 6 violations, in the same place::

    violation type: Short
        srcs: net:VDD net:u_bank_array.write_row\[7\]
        bbox = (1325.6600, 560.5550) - (1325.8600, 638.5450) on Layer Metal4

Nets between the east column's channels and the south band crossed bank
4 on Metal4 through gaps in the SRAM abstract, against the macros' own
Metal4 supply pins. Commit ``54616f7`` puts routing obstructions on
Metal2 to Metal4 over every macro, 2 um short of the pin edge, so that
signals cross the macros on Metal5 and TopMetal1 only. The eco stage,
the finish stage and sign-off were not reached in run 13.
