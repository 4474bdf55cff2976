.. ==========================================================
.. interface.rst    Alehoof-ACQ ports, registers and protocols
.. ==========================================================

=====================
Alehoof-ACQ Interface
=====================

1 Design
========

Alehoof-ACQ is seen from outside through four interfaces: the two ADC band
inputs with trigger and time base on ``clk_smp``, the readout stream on
``clk_rd``, the AHB-Lite slave on ``hclk`` and the scan ports. Each of the
three functional domains has its own asynchronous active-low reset. This
document defines what can be observed at the ports and registers, and the
outcome wherever two requests meet on one address or resource. The
processing between the ports (packing, segment flow, interpolation, mixing
and rounding) is defined in the Alehoof-ACQ Functional Description,
sections 3 to 6.

2 Ports
=======

2.1 Port list
-------------

Every port of ``alehoof_acq`` is listed below. Budgets are the input or
output delay against the named clock in mode ``func``, counted from the
mean clock arrival at the block's registers (integration notes, section
5). In mode ``shift`` every port except ``scan_clk`` is timed at 10 ns
against ``scan_clk``.

=================== ===== === ========== ====================== ==============================
Port                Width Dir Clock      Budget (func)          Function
=================== ===== === ========== ====================== ==============================
``clk_smp``         1     in             8.51 ns period         sample clock, from the ADC
                                                                deserializer
``rst_smp_n``       1     in  async                             reset of the ``clk_smp``
                                                                domain, active low
``adc_lo_data``     32    in  clk_smp    0.4 to 3.4 ns          low-band beat, four signed
                                                                8-bit samples, earliest in
                                                                [7:0]
``adc_lo_valid``    1     in  clk_smp    0.4 to 3.4 ns          low-band beat present
``adc_hi_data``     32    in  clk_smp    0.4 to 3.4 ns          high-band beat
``adc_hi_valid``    1     in  clk_smp    0.4 to 3.4 ns          high-band beat present
``adc_trigger``     1     in  clk_smp    0.4 to 3.4 ns          trigger on the beat of the
                                                                same cycle
``adc_sync``        1     in  clk_smp    0.4 to 3.4 ns          timestamp of this cycle's
                                                                beat is 0
``hclk``            1     in             10.0 ns period         AHB-Lite clock
``hresetn``         1     in  async                             reset of the ``hclk`` domain
``ahb_hsel``        1     in  hclk       5.0 ns                 slave select
``ahb_haddr``       12    in  hclk       5.0 ns                 byte address
``ahb_htrans``      2     in  hclk       5.0 ns                 transfer type
``ahb_hwrite``      1     in  hclk       5.0 ns                 1 for a write
``ahb_hsize``       3     in  hclk       5.0 ns                 transfer size, 2 (32 bits)
                                                                only
``ahb_hwdata``      32    in  hclk       5.0 ns                 write data
``ahb_hready``      1     in  hclk       5.0 ns                 previous transfer complete
``ahb_hrdata``      32    out hclk       5.0 ns                 read data
``ahb_hreadyout``   1     out hclk       5.0 ns                 data phase complete
``ahb_hresp``       1     out hclk       5.0 ns                 0 OKAY, 1 ERROR
``clk_rd``          1     in             8.0 ns period          readout clock, from the host
                                                                bridge
``rst_rd_n``        1     in  async                             reset of the ``clk_rd`` domain
``rd_data``         32    out clk_rd     3.6 ns                 readout word
``rd_valid``        1     out clk_rd     3.6 ns                 ``rd_data`` holds a word
``rd_ready``        1     in  clk_rd     3.6 ns                 host takes the word
``scan_clk``        1     in             40.0 ns period         shift clock
``test_mode``       1     in  static                            1 selects ``scan_clk`` for
                                                                every register and bypasses
                                                                the reset synchronisers
``scan_en``         1     in  chain      25% of period          1 shifts the chains
``scan_in``         8     in  chain      25% of period          chain inputs
``scan_out``        8     out chain      25% of period          chain outputs
=================== ===== === ========== ====================== ==============================

The scan ports are timed in ``func`` against the clock of the chain that
they serve, at 25% of its period (2.128 ns for ``clk_smp``, 2.5 ns for
``hclk``, 2.0 ns for ``clk_rd``). ``scan_en`` and ``test_mode`` reach
every chain and carry all three budgets. Chains 0 to 5 run on
``clk_smp``, chain 6 on ``hclk`` and chain 7 on ``clk_rd``, each from
``scan_in[n]`` to ``scan_out[n]``. ``scan_out[n]`` is the output of the
last register of chain n in every mode, so in ``func`` it toggles with
that register and carries no meaning.

2.2 Registered ports
--------------------

Every data input and output is registered at the port, except
``rd_ready``. ``rd_ready`` drives the load enable of the readout output
stage and the read-pointer increment directly, because a registered ready
would halve the readout rate. That path has 8.0 - 3.6 - 0.24 = 4.16 ns.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk_smp``, ``hclk`` and ``clk_rd`` are asynchronous to each other. Every
clock must run while any reset is asserted and until it has been
released, because each reset is released through a synchroniser and each
domain learns of the others' resets through synchronisers.

3.2 Reset length
----------------

Each reset input is asserted asynchronously and released through a
two-flop ``reset_sync`` in its own domain. The minimum assertion length
of every reset input is 320 ns, which is 32 ``hclk``, 37 ``clk_smp`` and
40 ``clk_rd`` cycles. It covers the two-flop release, the three-flop
pointer synchronisers of the output FIFO, the four synchroniser passes of
the AHB bridge handshake and the flush of the datapath pipeline. The
resets may be asserted and released in any order and in any cycle,
except that ``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite
requires. The address-phase register of section 3.4 takes that pin
without a synchroniser.

3.3 One reset alone
-------------------

The table below gives what each reset does when it is asserted alone. No
port accepts a transfer while the logic behind it is in reset.

============= ============================= ===========================================
Reset         Cleared                       Seen at the ports
============= ============================= ===========================================
``rst_smp_n`` every ``clk_smp`` register:   ADC beats are ignored. ``rd_valid`` is 0
              capture disarmed, every slot  from the fourth ``clk_rd`` edge after
              free, settings at reset       ``rst_smp_n`` falls. A word transferred
              values, datapath and FIFO     up to that edge is the next word of the
              write side empty              old stream, and the rest of the segment
                                            being read is lost. An AHB access in
                                            progress ends as given in section 8, and
                                            every later access ends with ERROR while
                                            the slave sees ``clk_smp`` in reset.
``hresetn``   AHB slave and the bridge's    ``ahb_hreadyout`` is 1 and ``ahb_hresp``
              ``hclk`` side                 0 while ``hresetn`` is low. An access that
                                            was in the bridge may or may not take
                                            effect, and its response is lost. Settings,
                                            capture and readout run on.
``rst_rd_n``  FIFO read side and readout    ``rd_valid`` and ``rd_data`` are 0. Capture
              port                          runs on. The write side flushes the
                                            datapath, and the sequencer returns to the
                                            oldest segment whose LAST word has not been
                                            accepted.
============= ============================= ===========================================

After ``rst_rd_n`` alone, the stream starts again with the HEAD0 word of
the oldest segment whose LAST word the host has not accepted, once the read
side is released and the write side has seen it. A segment whose LAST word
was accepted before the reset is never sent again. The segment sent again
is processed with the settings active at its new start, so its samples can
differ from the copy that was interrupted. The host must discard any part
of a segment that it received without its LAST word.

After ``rst_smp_n`` alone, the next word on the stream is the HEAD0 word of
a new segment. The write side waits until it sees the read side running,
and ``rd_valid`` stays 0 until both sides run.

3.4 First transfer after a reset
--------------------------------

The following table gives the first transfer that each port accepts after
its reset ends.

============= =====================================================================
Reset         First transfer
============= =====================================================================
``hresetn``   An address phase in the first ``hclk`` cycle after ``hresetn`` rises
              is captured by a register on the raw pin. ``ahb_hreadyout`` stays 0
              in its data phase until the slave has left reset and its
              synchronisers have settled (four ``hclk`` edges), and the access is
              then served normally.
``rst_smp_n`` An AHB access that reaches the slave before the slave sees the
              release (three ``clk_smp`` edges, then two ``hclk`` edges) ends with
              ERROR and changes nothing. An access held while the slave settles
              after ``hresetn`` reaches the slave when it has settled. ADC beats
              are taken from the first ``clk_smp`` edge at which the domain is out
              of reset, and the first beat taken has timestamp 0.
``rst_rd_n``  ``rd_valid`` rises no earlier than both FIFO sides running. The first
              word is a HEAD0 word.
============= =====================================================================

3.5 Test mode
-------------

``test_mode`` at 1 passes ``scan_clk`` to every register through the
clock muxes and holds every internal reset released, whatever the reset
inputs. With ``scan_en`` at 0 the block then works as in ``func`` on
``scan_clk`` (AHB, capture and readout alike), and the functional clocks
may stop. With ``scan_en`` at 1 the chains shift.

The clock muxes are plain multiplexers. ``test_mode`` is therefore
raised only while the functional clocks are stopped low and ``scan_clk``
is low. It is lowered only with all three reset inputs asserted and
``scan_clk`` low, and the resets are then released as in section 3.2.

4 ADC inputs
============

A beat is taken when its band's valid is 1 at a ``clk_smp`` edge.
``adc_trigger`` refers to the beat of the same cycle in both bands.
``adc_sync`` sets the timestamp of the beat in the same cycle to 0 and
restarts the packers, so that beat starts a word. Only complete word
pairs are stored, as defined in the Functional Description, section 3.3.

While a slot is open, an incomplete pair or an ``adc_sync`` restarts the
slot and adds 1 to ``STATUS.GAPS`` (Functional Description, section 4.4).
Capture never applies back-pressure. Beats that arrive while capture is
disarmed, while every slot is occupied or while ``rst_smp_n`` is asserted
are dropped and are not counted as gaps. The only indication is
``STATUS.LOST``, which a trigger sets while capture is armed, no slot is
open and every slot is occupied (section 7.2).

5 Readout stream
================

5.1 Handshake
-------------

A word transfers at a rising ``clk_rd`` edge at which ``rd_valid`` and
``rd_ready`` are both 1. The rules are as follows.

1. While ``rd_valid`` is 1 and no transfer has happened, ``rd_valid`` and
   ``rd_data`` hold their values, except when a reset drops ``rd_valid``
   (section 3.3).
2. ``rd_ready`` may change in any cycle, and may be held at 1.
3. ``rd_valid`` is 0 while either side of the FIFO is in reset or
   restarting. ``rd_data`` has no meaning while ``rd_valid`` is 0.
4. With ``rd_ready`` held at 1 the port sends one word per ``clk_rd``
   cycle while words are available. The block produces at most one word
   per ``clk_smp`` cycle, so a host that holds ``rd_ready`` at 1 never
   limits the rate.
5. ``rd_valid`` may be 0 between any two words, also within a segment.

5.2 Word format
---------------

Every word carries its type in bits [31:30] and the segment index (the
slot) in bits [29:24]. The types are given below.

====== ======== ==========================================================
Type   Name     Bits [23:0]
====== ======== ==========================================================
0      HEAD0    trigger timestamp T[23:0]
1      HEAD1    [15:0] T[39:24], [19:16] slot size k, [23:20] zero
2      DATA     [11:0] out[2i], [23:12] out[2i+1]
3      LAST     as DATA, the last word of the segment
====== ======== ==========================================================

A segment is sent as HEAD0, HEAD1 and then 8 (S - W) sample words, where
S = 2^(k-1) and W is 1 for ``TAPS`` up to 9 and 2 above. The last sample
word has type LAST. Segments are sent in the order in which they closed.
The headers carry T and k. To place the samples in time the host also
needs P (``POST_CFG``, which cannot change while a segment is stored) and
W, because the first output sample has the timestamp
(T and not 1) - 2 (S - P) + 2W (Functional Description, sections 4.2 and
6.2). The stream therefore never depends on a descriptor that a later
segment may overwrite.

5.3 Output FIFO
---------------

The output FIFO holds 16 words. A word written on the ``clk_smp`` side is
seen by the read side through the write pointer's three-flop
synchroniser. An entry that the host empties is seen free by the write
side after the read pointer's three-flop synchroniser and a decode
register (four ``clk_smp`` edges), so the free space that it counts is never overstated.
The sequencer issues a beat only while that free space exceeds the words
still in the datapath, so the FIFO never overflows and no word is
dropped. While the host holds ``rd_ready`` at 0 the FIFO fills, the
recombiner stops and the banks are no longer read. Capture does not
stop, and once every slot is occupied it drops beats (section 4).

6 AHB-Lite slave
================

6.1 Transfers
-------------

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are all 1. NONSEQ and SEQ transfers are served alike, as
single transfers. IDLE and BUSY transfers get a zero-wait OKAY response.
Only one access is in progress at a time, and the slave inserts wait
states (``ahb_hreadyout`` 0) while the access crosses into ``clk_smp`` and
back, at least one for every access. The number of wait states depends
on the phase of the two clocks and on descriptor SRAM traffic, and the
master must not rely on it.

6.2 Responses
-------------

An ERROR response takes the usual two cycles (``ahb_hresp`` 1 with
``ahb_hreadyout`` 0, then ``ahb_hresp`` 1 with ``ahb_hreadyout`` 1). A
write that ends with ERROR changes nothing. The following accesses end
with ERROR.

=== =====================================================================
No  Access
=== =====================================================================
1   ``ahb_hsize`` other than 2 (32 bits)
2   an address that is not in the register map, including an unaligned
    address and a coefficient index of 2 ``TAPS`` or more
3   a write to a read-only register (``STATUS``, ``POINTERS``,
    ``DESC_LO``, ``DESC_HI``)
4   a write to ``LO_FREQ``, ``COEF_LO`` or ``COEF_HI`` while ``APPLY``
    reads 1
5   a write to ``SLOT_CFG`` or ``POST_CFG`` while ``CTRL.ARM`` is 1,
    while a slot is open, or while any slot is occupied (head differs from
    tail)
6   a ``SLOT_CFG`` value with k outside 4 to 12, or with 2^(k-1) below the
    current P
7   a ``POST_CFG`` value with P outside 1 to S
8   any access while the slave sees ``clk_smp`` in reset
=== =====================================================================

7 Registers
===========

7.1 Register map
----------------

All registers are 32 bits wide, at word-aligned byte addresses of
``ahb_haddr``, and all are in the ``clk_smp`` domain. Bits not listed read
0 and ignore writes. The map is given below.

========= =========== ====== ========= =========================================
Address   Name        Access Reset     Fields
========= =========== ====== ========= =========================================
0x000     CTRL        RW     0         [0] ARM
0x004     STATUS      RO     0         see section 7.2
0x008     SLOT_CFG    RW     4         [3:0] k, slot size 2^k words
0x00C     POST_CFG    RW     4         [11:0] P, post-trigger pairs
0x010     LO_FREQ     RW     0         [31:0] shadow F, phase increment per
                                       output sample
0x014     APPLY       RW     0         [0] write 1 to copy the shadow set,
                                       reads 1 until copied
0x018     POINTERS    RO     0         [6:0] head, [14:8] read, [22:16] tail
0x100+4i  COEF_LO[i]  RW     0         [9:0] shadow h[i] of the low band,
                                       i = 0 to 2 ``TAPS`` - 1
0x180+4i  COEF_HI[i]  RW     0         [9:0] shadow h[i] of the high band
0x200+8s  DESC_LO[s]  RO     see 7.3   descriptor bits [31:0] of slot s,
                                       s = 0 to 63
0x204+8s  DESC_HI[s]  RO     0         descriptor bits [63:32] latched by the
                                       last ``DESC_LO`` read
========= =========== ====== ========= =========================================

Reads of ``LO_FREQ`` and of the coefficients return the shadow values,
with coefficients sign-extended to 32 bits. Writing 0 to ``APPLY`` has no
effect. Writing 1 to ``CTRL.ARM`` while it is 1 changes nothing. Every
register returns to its reset value on ``rst_smp_n`` and keeps its value
through ``hresetn`` and ``rst_rd_n``.

7.2 STATUS and POINTERS
-----------------------

``STATUS`` holds the fields below. The counters head, read and tail are
those of ``POINTERS``, modulo 128. The register file serves an access to
``CTRL``, ``STATUS`` or ``POINTERS`` in one ``clk_smp`` cycle, which starts
after the ``hclk`` edge that ends the address phase and ends before the
data phase ends. A read takes every field in that cycle, and a write acts
at the edge that ends it.

======== ======================= ==============================================
Bits     Field                   Meaning
======== ======================= ==============================================
[0]      armed                   ``CTRL.ARM``
[1]      busy                    a slot is open
[2]      LOST                    sticky, a trigger found capture armed with
                                 no slot open and every slot occupied
[7:3]    zero
[15:8]   GAPS                    slot restarts caused by gaps and by
                                 ``adc_sync``, saturating at 255, cleared only
                                 by ``rst_smp_n``
[22:16]  occupied                head - tail, the open slot included
[29:23]  unread                  closed segments whose descriptor the
                                 sequencer has not fetched yet
[31:30]  zero
======== ======================= ==============================================

LOST is set by a trigger on which no segment could open, at the edge
given in the Functional Description, section 4.2. It then stays 1 until
``rst_smp_n``, or until a write to ``CTRL`` with bit 0 at 1 while
``CTRL.ARM`` is 0, which clears LOST at the same ``clk_smp`` edge at which
``CTRL.ARM`` becomes 1. A write of 0 to ``CTRL``, or of 1 while
``CTRL.ARM`` is already 1, leaves LOST set, and ``hresetn`` and
``rst_rd_n`` keep it. A read taken in the cycle after the setting edge
shows it. LOST was added in release 1.6. In release 1.5 and earlier, bit 2
reads 0.

In ``POINTERS``, head counts the slots that capture has taken, read the
descriptors that the sequencer has fetched, and tail the segments whose
LAST word the host has accepted, each at the edge given in the table
below. The slot of a count c is c mod N. A slot that capture abandons
(``CTRL.ARM`` cleared) is given back, and head steps back by one. While
the read side is in reset after ``rst_rd_n``, and until the write side
sees it running, read equals tail. It is set to tail from the third
``clk_smp`` edge after ``rst_rd_n`` falls, or the fourth if the
synchroniser resolves late.

The table below gives the ``clk_smp`` edge at which each field changes
after its cause. Where the cause is at the ADC pins, edge 1 is the edge at
which the port registers take it, which for an incomplete pair is the
edge of its odd timestamp. W is the edge at which a ``CTRL`` write acts,
and R is the ``clk_rd`` edge that transfers a LAST word.

============================ ============================ ======================================
Cause                        Fields                       Edge
============================ ============================ ======================================
``CTRL`` write               armed, LOST cleared as above W
slot taken                   busy 1, head +1, occupied +1 the edge after ``CTRL.ARM`` is 1 with
                                                          no slot open and a slot free, which is
                                                          W + 1 after the arming write, edge 3
                                                          of the previous segment's last
                                                          post-trigger beat, or the edge after
                                                          tail steps
slot abandoned               busy 0, head -1, occupied -1 W + 1 after the write that clears
                                                          ``CTRL.ARM``
last post-trigger beat       busy 0                       2
last post-trigger beat       unread +1                    4, at the descriptor SRAM write
last post-trigger beat       read +1, unread -1           9 if the sequencer is preparing no
                                                          other segment, later otherwise
incomplete pair, slot open   GAPS +1                      2
``adc_sync``, slot open      GAPS +1                      2
trigger that finds no slot   LOST 1                       2
LAST word transferred at R   tail +1, occupied -1         the fifth edge after R, or the sixth
                                                          if the synchroniser resolves late
============================ ============================ ======================================

7.3 Descriptors
---------------

The descriptor of slot s has the layout below.

========= =========================================================
Bits      Field
========= =========================================================
[11:0]    start word address (even)
[23:12]   length in words minus one (2^k - 1)
[63:24]   trigger timestamp T
========= =========================================================

A ``DESC_LO[s]`` read returns bits [31:0] and latches all 64 bits in one
access to the descriptor SRAM. A ``DESC_HI`` read returns bits [63:32] of
the latched value, whatever its index, and reads 0 before the first
``DESC_LO`` read after ``rst_smp_n``. A host that reads ``DESC_LO[s]`` and
then ``DESC_HI[s]`` therefore always gets one descriptor, even if slot s is
rewritten between the two reads. The descriptor SRAM is not cleared by
reset. A read returns the last descriptor written at that index, also
after ``rst_smp_n``, and an unknown value if none has been written since
power-up.

8 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. "Free" means that either outcome can occur and the
testbench must accept both.

=============================== ==========================================================
Requests                        Outcome
=============================== ==========================================================
capture write and sequencer     Capture wins. The read is refused in that cycle and
read on one bank in one cycle   retried with the same address in the next, when capture
                                writes a bank of the other parity, so the retry is always
                                granted. The two never address the same word, because
                                the sequencer reads only closed segments and capture
                                writes only its open slot.
capture write and sequencer     Both are served in the same cycle.
read on two banks
capture descriptor write,       The write is made in the cycle after the segment closes.
sequencer fetch and register    In the closing cycle neither read is granted. Otherwise
readback on the descriptor      the fetch goes first and the readback waits. The closed
SRAM                            count, and with it ``STATUS`` unread, advances at the edge
                                of the write (section 7.2), so a fetch never returns the
                                slot's previous descriptor.
capture descriptor write and    A readback served before the write returns the old
``DESC_LO`` readback of the     descriptor, and one served after it the new one. Which
same slot                       of the two the host gets is free, but the 64 bits never
                                mix.
``DESC_LO[s]``, then            ``DESC_HI`` returns the half latched by the last
``DESC_HI[t]``                  ``DESC_LO``, also when t differs from s.
write of ``LO_FREQ`` or a       The shadow set changes and the segment in progress is
coefficient while a segment     unaffected. The change reaches the datapath only through
uses the settings               ``APPLY``.
write of ``LO_FREQ`` or a       ERROR, nothing changes (section 6.2).
coefficient while ``APPLY``
reads 1
``APPLY`` with no segment in    The shadow set is copied into the pending set in the
preparation                     next cycle and ``APPLY`` reads 0. The next segment
                                prepared uses it.
``APPLY`` while a segment is    The copy is made in the cycle in which that segment's
being prepared                  HEAD0 enters the datapath. That segment runs with the
                                previous pending set, and the new set applies from the
                                next segment. Which segment is the first with the new
                                set is free for the host, but no segment mixes old and
                                new settings.
``APPLY`` written 1 while it    No setting changes. If the write meets the copy cycle,
reads 1                         ``APPLY`` stays 1 until one more copy of the same shadow
                                set.
``CTRL.ARM`` cleared while a    The open segment is abandoned and its slot freed. If the
segment closes                  write takes effect in the cycle of the last post-trigger
                                pair, the outcome is free: the segment either closes
                                completely or is abandoned.
``CTRL.ARM`` set with every     Capture takes a slot in the cycle after the write side
slot occupied                   has seen a LAST acceptance. Beats until then are
                                dropped, and a trigger until then sets LOST.
trigger with every slot         LOST is set, because the slot counts as occupied until
occupied, in the cycle in       tail has stepped. Capture can take the freed slot from
which a slot is freed           the next cycle.
``SLOT_CFG`` or ``POST_CFG``    ERROR unless ``CTRL.ARM`` is 0, no slot is open and head
write with segments present     equals tail.
host stops taking words         The FIFO fills and the recombiner waits (section 5.3).
                                No word is lost. Capture goes on and may fill every slot.
FIFO empty                      ``rd_valid`` falls after the last word is taken and rises
                                with the next word.
LAST accepted, then             A LAST accepted at any edge before the reset frees its
``rst_rd_n``                    slot, and the stream restarts at the next segment. A
                                LAST not accepted is sent again with its segment.
``rst_rd_n`` during a segment   The segment is sent again from HEAD0 (section 3.3).
``rst_smp_n`` during a segment  The segment is lost, and all slots are freed.
AHB access and ``rst_smp_n``    The access ends with ERROR, or with the response that
                                the register file gave before ``rst_smp_n`` fell. Which
                                of the two the host gets is free. A read that ends with
                                that response carries the value that the register file
                                answered, never other data. In either case every
                                register is at its reset value afterwards.
AHB access and ``hresetn``      The response is lost, and a write may or may not take
                                effect. A new access waits until the old one has ended
                                in ``clk_smp``.
=============================== ==========================================================

9 Settings update
=================

Coefficients and the LO frequency are held in three sets. The shadow set
is what the host writes and reads. ``APPLY`` copies it whole into the
pending set, from which the sequencer computes the next segment's NCO seed.
The pending set becomes the active set of the datapath when that segment's
HEAD0 enters the datapath. A change of settings is therefore done as
follows.

1. Wait until ``APPLY`` reads 0.
2. Write ``LO_FREQ`` and the coefficients.
3. Write 1 to ``APPLY``.
4. Wait until ``APPLY`` reads 0 before the next shadow write.

``SLOT_CFG`` and ``POST_CFG`` take effect at once, because they can only
be written with every slot free. To raise k together with P, write
``SLOT_CFG`` first. To lower k, write ``POST_CFG`` first.
