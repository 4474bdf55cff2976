.. ==========================================================
.. r01_taps.rst    Run 1, cell count and TAPS
.. ==========================================================

==========================
Run 1: Cell count and TAPS
==========================

The first synthesis of the full RTL at ``TAPS`` = 8 gave 37,409 logic cells
(buffers and ties aside), 21% over the planned 31,000. The two
interpolators and the NCO mixer hold most of it, and their multipliers were
mapped as plain array multipliers. Yosys's Booth encoding (``synth -booth``)
cut the datapath by about 15% at the same synthesis slack, so it was added
to ``flow/synth.tcl`` and ``TAPS`` was chosen with it.

The counts below come from ``make synth OUT=build/tapsNb TAPS=N``
(``reports/synth_cells.txt``).

===== ======= =========== ========= ======== ======
TAPS  Booth   Logic cells Registers Buffers  Ties
===== ======= =========== ========= ======== ======
8     no      37,409      5,079     8,035    5,390
6     yes     27,445      4,667     7,043    5,138
7     yes     29,354      4,907     7,599    5,298
8     yes     31,454      5,079     8,025    5,390
===== ======= =========== ========= ======== ======

``TAPS`` = 8 with Booth encoding comes nearest the planned size (1.5% over)
and is the value in the Makefile and the RTL default. After the output FIFO
fix that followed the first bench runs, the count is 31,399.
