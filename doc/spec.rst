.. ==========================================================
.. spec.rst    Alehoof-ACQ functional specification
.. ==========================================================

==================================
Alehoof-ACQ Functional Description
==================================

1 Design
========

Alehoof-ACQ captures the two band paths of one oscilloscope channel into
eight 512 x 64 single-port SRAM banks as segments around a trigger, and
reads each stored segment back through a band recombiner. Both bands are
interpolated by two with a polyphase FIR, the high band is mixed with an
NCO, and the sum leaves as two 12-bit samples per ``clk_smp`` cycle on a
32-bit valid/ready stream. An AHB-Lite slave holds the settings and the
segment descriptors. The level is flat, with top module ``alehoof_acq``.

The parameter ``TAPS`` gives the taps of each polyphase branch (6 to 12).
The value in use is set in the Makefile and design.json.

2 Clocks and resets
===================

2.1 Clocks
----------

The following clocks enter the block.

=========== ========= ========= ===========================================
Clock       Period    Edge      Contents
=========== ========= ========= ===========================================
clk_smp     8.51 ns   west, SW  capture, banks, segment table, read
                                sequencer, datapath, FIFO write side,
                                control registers, bridge target side
hclk        10.0 ns   north     AHB-Lite slave, bridge initiator side
clk_rd      8.0 ns    east      FIFO read side and readout port
scan_clk    40.0 ns   south     every register while ``test_mode`` is 1
=========== ========= ========= ===========================================

The three functional clocks are asynchronous to each other. Each passes a
``clock_mux`` that selects ``scan_clk`` while ``test_mode`` is 1.

2.2 Resets
----------

Each domain has one active-low reset input, asserted asynchronously and
released through a ``reset_sync`` (two flip-flops) in its own domain. While
``test_mode`` is 1 the synchronisers are bypassed and the internal resets
are held released.

The minimum assertion length of each reset input, and what each reset
alone shows at the ports, are given in the interface description,
section 3. All clocks must run during a reset.

``rst_smp_n`` alone
  Clears every ``clk_smp`` register: capture is disarmed, every slot is
  free, every setting returns to its reset value, the datapath pipeline is
  emptied and the FIFO write pointer is zero. The read side of the FIFO
  sees the write side stop through a two-flop synchroniser and clears
  ``rd_valid``. The rest of the segment that was being read is lost. An AHB
  access to a ``clk_smp`` register while ``clk_smp`` is in reset ends with
  an ERROR response. The ADC inputs are ignored.

``hresetn`` alone
  Clears the AHB slave and the initiator side of the bridge. An access that
  was in the bridge is completed or not in ``clk_smp`` (its effect is
  undefined), and its response is lost. Settings, capture and readout run
  on. An address phase that the master completes in the first cycles after
  ``hresetn`` rises, while the slave is still held by its synchroniser, is
  captured and served once the slave leaves reset (``ahb_hreadyout`` is low
  until then).

``rst_rd_n`` alone
  Clears the FIFO read side and the readout port (``rd_valid`` low). The
  write side sees the read side stop through a synchroniser, clears its
  pointer and the datapath pipeline, and the read sequencer goes back to
  the oldest segment whose last word the host has not accepted. That
  segment is sent again from its first header word once the read side is
  released and the write side has seen it. It is processed with the
  settings active at its new start. Capture runs on.

No port accepts a transfer while the logic behind it is in reset:
``rd_valid`` is low while either side of the FIFO is in reset or
restarting, ADC beats are ignored while ``clk_smp`` is in reset, and
``ahb_hreadyout`` is held low for an address phase that the slave cannot
serve yet.

3 Data formats
==============

3.1 Samples and beats
---------------------

A beat is one ``clk_smp`` cycle of one band with its valid high: four
signed 8-bit samples, the earliest in bits [7:0] and the latest in
[31:24]. The trigger input ``adc_trigger`` marks the beat of the same
cycle (of both bands).

3.2 Timestamp
-------------

A 40-bit timestamp counts ``clk_smp`` cycles at the port registers. The
beat sampled in the same cycle as ``adc_sync`` has timestamp 0. The counter
starts at 0 after reset and wraps at 2^40.

3.3 Words and word pairs
------------------------

A word holds two beats of one band: the beat with an even timestamp 2i in
bits [31:0] and the beat with timestamp 2i+1 in [63:32], so sample j of the
word (0 to 7) is in bits [8j+7:8j]. A word is formed only from two valid
beats of the same even/odd pair. A beat without its partner is discarded.

A word pair is the low-band and the high-band word of the same timestamp
pair. A pair is complete when both bands delivered both beats. Only
complete pairs are stored. A pair that is not complete is a gap (section
4.4).

4 Capture
=========

4.1 Memory and slots
--------------------

Word address bits [2:0] select the bank and bits [11:3] the row. The
memory of 4096 words is divided into slots of 2^k words, k from 4 to 12
(register ``SLOT_CFG``). The number of slots is N = min(64, 2^(12-k)), and
slot s starts at word address s * 2^k. A slot holds S = 2^(k-1) word pairs.
Pair p of a slot is stored at word addresses base + 2p (low band, an even
bank) and base + 2p + 1 (high band, an odd bank).

4.2 Segment flow
----------------

While ``CTRL.ARM`` is 1 and a slot is free, capture takes the next slot in
order (0, 1, ... N-1, 0) and writes complete pairs into it circularly from
pair 0. The register ``POST_CFG`` gives P, the post-trigger pairs (1 to S).
A trigger is accepted on a beat whose pair would be at least the
(S - P + 1)-th pair written since the slot was taken, so that the S - P
pairs before the trigger's pair are in the slot. The trigger's pair is the
first of the P post-trigger pairs. When the P-th post-trigger pair is
written, the segment closes, its descriptor is written into the descriptor
SRAM at index s, and capture takes the next free slot in the following
cycle, so the first complete pair after the close is pair 0 of that slot.
Triggers that are not accepted are ignored, and so is a trigger on a beat
that is part of a gap, except that a trigger for which no slot is left
sets a flag (below). When both beats of the trigger's pair carry the
trigger, T is the even beat's timestamp.

The segment's oldest pair is the pair written after the last post-trigger
pair, circularly, so the start word is base + 2 * ((t + P) mod S), where t
is the pair index of the trigger's pair. The segment's first pair has the
timestamp (T and not 1) - 2 (S - P), where T is the trigger's timestamp.

When ``CTRL.ARM`` is cleared, an open segment is abandoned and its slot is
returned free. Closed segments stay. A high-band word still pending at that
moment may be written into the freed slot, which holds no segment.
Clearing ``CTRL.ARM`` in the cycle in which a segment closes has either
outcome.

A trigger that finds capture armed but no slot to open on is lost. It sets
the sticky flag ``STATUS.LOST``, whose clearing and readback are given in
the interface description, section 7.2. The condition is taken at the port
registers. When, in a ``clk_smp`` cycle, the registered ``adc_trigger`` is
1, ``CTRL.ARM`` is 1, no slot is open and head - tail equals N (section
5), LOST becomes 1 at the next ``clk_smp`` edge. The band valids play no
part, so a trigger on a beat that is part of a gap also sets it.
``CTRL.ARM`` is the register's value in that cycle, and it changes only by
a write to ``CTRL``, so a trigger in the cycle of the write that sets it
finds it at 0 and sets nothing. A trigger while a slot is open never sets
LOST, also in the cycle in which a segment closes. A slot is freed in the
cycle in which the host's acceptance of its LAST word reaches ``clk_smp``
and tail steps (interface description, section 7.2). In that cycle
head - tail still equals N, so a trigger then sets LOST, and the freed
slot can be taken from the next cycle.

4.3 Descriptor
--------------

The descriptor of slot s is 64 bits:

========= ===============================================================
Bits      Field
========= ===============================================================
[11:0]    start word address
[23:12]   length in words minus one (2^k - 1)
[63:24]   trigger timestamp T (40 bits)
========= ===============================================================

4.4 Gaps
--------

A gap (a pair that is not complete, in one band or both) while a slot is
open restarts the slot: the pairs written so far no longer count, the
pre-trigger fill starts again from pair 0 of the same slot, and a trigger
is again accepted only after S - P complete pairs. A gap in the
post-trigger part abandons the segment in the same way. Each such restart
increments ``STATUS.GAPS`` (8 bits, saturating, cleared only by
``rst_smp_n``). Each incomplete pair counts once. An ``adc_sync`` while a
slot is open also restarts the slot and counts as a gap, because the
segment's timestamps must follow from T. This includes the beat on which
a slot is taken, since that beat begins the slot's first pair. An
``adc_sync`` that cuts a pair counts once. Every stored segment therefore
holds 2S consecutive beats of each band.

4.5 Capture timing
------------------

Capture has priority and never stalls. The port registers take each beat
at the first edge. The completed low-band word is taken by the bank
array's write broadcast register at the second edge and written into its
bank at the third. The high-band word of the same pair is written one
cycle after the low-band word, at the odd address of the pair. Capture
keeps that address as bits 11..1, because bit 0 is always 1. The capture
latency from a word's last sample at the pins to its bank write is 3
cycles for the low band and 4 for the high band, against the limit of 5.

5 Slot ownership
================

The segment table keeps three 7-bit counters modulo 128 over the slot
indices: ``head`` (the slot that capture takes next), ``read`` (the next
closed segment to read) and ``tail`` (the oldest slot that is not free).
A slot is free when it lies outside ``tail`` .. ``head``. Capture may take
a slot when head - tail < N. The sequencer may start a segment when read
differs from the count of closed segments. A slot is freed, and tail
advances, only when the FIFO read side reports that the host accepted the
segment's last word (type LAST, section 7). After ``rst_rd_n`` alone,
``read`` is set back to ``tail``.

The count of closed segments advances at the ``clk_smp`` edge that writes
the descriptor into the SRAM, never at ``seg_close``, so the sequencer
never fetches a slot's previous descriptor. On ``slot_drop`` the head
steps back by one, and the next take gets the same slot.

6 Recombination
===============

6.1 Interpolation
-----------------

Each band has 2 * TAPS coefficients h[i] (10-bit signed), in registers
``COEF_LO`` and ``COEF_HI``. For input samples x[k] of one band, the two
outputs of input sample k are

  y[2k+p] = sum over j = 0 .. TAPS-1 of h[2j+p] * x[k-j],  p = 0, 1

computed exactly (22-bit signed). The history x[k-1] .. x[k-TAPS+1] comes
from the same segment only. The segment's first W words of each band are
the warm-up (W = 1 for TAPS up to 9, W = 2 above), which fill the history
and give no output. Output starts at sample 0 of word W.

6.2 NCO and mixing
------------------

The LO frequency F is a 32-bit phase increment per output sample. Output
sample n of a segment (n = 0 at its first output sample) has the phase

  phase[n] = seed + n * F  (mod 2^32)

  seed = 8 * F * t1  (mod 2^32)

where t1 is the timestamp of the first beat of word W, that is the
segment's first timestamp plus 2W. The mixed high band is

  m[n] = (y_hi[n] * C[phase[n] >> 24]) >>> 9

with C[i] = round(511 * cos(2 pi i / 256)) (10-bit signed) and >>> an
arithmetic shift right (rounding towards minus infinity).

6.3 Sum
-------

  s[n] = y_lo[n] + m[n]

  out[n] = saturate_12((s[n] + 16) >>> 5)

where saturate_12 limits to -2048 .. 2047.

7 Readout stream
================

Every beat that enters the datapath leaves it as one readout word. The
HEAD0 and HEAD1 beats carry the header words, and each data beat gives a
DATA word holding out[2i] and out[2i+1], or the LAST word for the
segment's final beat. The word format, the order of the words of a
segment and the handshake are defined in the interface description,
section 5.

8 Throughput
============

The sequencer feeds the datapath one beat per cycle: one input sample per
band, giving two output samples and one readout word. Header words take
one cycle each. With capture idle the rate within a segment is 2 output
samples per cycle. The sequencer reads one word of each band every 8
cycles. Capture writes at most one bank per cycle and has priority, so a
denied read is retried in the next cycle. Prefetch of three words per band
(four above TAPS 9) hides the retries, and the next segment's descriptor
fetch, seed computation and warm-up load overlap the current segment's
tail. At the smallest slot size (k = 4) a segment gives 112 samples in
58 cycles (1.93 per cycle) for TAPS up to 9, and 96 samples in 50 cycles
(1.92) above TAPS 9.

With every earlier segment sent, so that the FIFO is empty, and
``rd_ready`` held at 1, a segment's HEAD0 word is on the port within 51
``clk_smp`` cycles of the edge that takes its last post-trigger beat,
whatever k and TAPS. Counted from that edge as edge 1, the descriptor is
fetched at edge 9 (interface description, section 7.2), and the 29-step
seed computation ends at edge 39. HEAD0 then enters the datapath at edge
40 and the FIFO at edge 46. The read side loads it at the fourth
``clk_rd`` edge after that, or the fifth if the synchroniser resolves
late, which is at most 40 ns later. The 45 cycles, the 40 ns and the
port's output delay add up to less than 51 cycles (434 ns).

9 Settings and their update
===========================

Coefficients and the LO frequency are written into a shadow set. Writing
1 to ``APPLY`` requests a copy of the whole shadow set into the pending
set, and ``APPLY`` reads 1 until the copy has happened. The copy is made
at once if the sequencer is not preparing a segment, and otherwise in the
cycle in which the prepared segment's HEAD0 beat enters the datapath.
Shadow writes end with ERROR while a copy is pending, so the set that is
copied is the one that the host completed.

The sequencer computes a segment's seed from the pending F while it
prepares the segment, three or more cycles after it starts, and the
pending set becomes the active set of the datapath at that segment's
HEAD0 beat. A segment is never processed with a mix of old and new
settings.

``SLOT_CFG`` and ``POST_CFG`` can be written only while capture is
disarmed and idle with every slot free (interface description, section
6.2). The slot geometry therefore never changes under a stored segment,
and the sequencer follows the two registers without a copy.

10 Register map
===============

The register map, the access rules and the responses of the AHB-Lite
slave are defined in the interface description, sections 6 and 7.

11 Unit interfaces
==================

These are the internal interfaces between the units of section 4 of the
plan. All signals are active high, in ``clk_smp`` unless stated.

11.1 capture
------------

=================== ==== =====================================================
Signal              Dir  Meaning
=================== ==== =====================================================
adc_*               in   the ADC pins (port registers are inside capture)
cfg_arm             in   CTRL.ARM
cfg_slot_log2[3:0]  in   k
cfg_post[11:0]      in   P
slot_avail          in   a slot is free (segment_table)
slot_index[5:0]     in   the slot that a take gets (head)
slot_take           out  pulse: capture takes slot_index
slot_drop           out  pulse: the open slot is returned free (disarm)
seg_close           out  pulse: the open segment closes
seg_desc[63:0]      out  its descriptor, with seg_close
wr_valid            out  a word to write, from registers, taken by the
wr_addr[11:0]       out  bank array's broadcast register at the next edge
wr_data[63:0]       out
capture_busy        out  a slot is open
gap_count[7:0]      out  STATUS.GAPS
=================== ==== =====================================================

11.2 segment_table
------------------

Holds the descriptor SRAM (``sram_64x64``) and the counters of section 5.
Descriptor SRAM port priority: capture write, then sequencer read, then
register readback. Interfaces: the capture signals above; to the
sequencer ``seg_ready`` (a closed unread segment exists), ``desc_req``
(in), ``desc_ack`` (out, pulse when ``desc_data[63:0]`` and
``desc_index[5:0]`` are valid, the descriptor of slot ``read``; ``read``
advances on the ack); from the FIFO ``seg_accepted`` (pulse: tail
advances); ``replay`` (in, level: hold ``read`` at ``tail``); to the
registers ``rb_req``, ``rb_index[5:0]`` (in), ``rb_ack``,
``rb_data[63:0]`` (out), and ``head``, ``read``, ``tail``, ``occupied``.

11.3 bank_array
---------------

=================== ==== =====================================================
Signal              Dir  Meaning
=================== ==== =====================================================
wr_valid, wr_addr,  in   from capture, registered at the next edge in the
wr_data                  write broadcast registers, written one cycle later
rd_req              in   read request of the sequencer
rd_addr[11:0]       in
rd_grant            out  combinational: rd_req and not (wr_valid and the same
                         bank); a granted read is registered with the write
rd_data_valid       out  exactly 3 cycles after a granted cycle
rd_data[63:0]       out  the word, with rd_data_valid
=================== ==== =====================================================

11.4 read_sequencer to the datapath
-----------------------------------

One beat per cycle at most, all fields registered.

=================== ==== =====================================================
Signal              Dir  Meaning
=================== ==== =====================================================
beat_valid          out  a beat enters the datapath
beat_kind[1:0]      out  0 HEAD0, 1 HEAD1, 2 DATA, 3 LAST (the word type)
beat_index[5:0]     out  segment index
beat_header[23:0]   out  bits [23:0] of a header word (HEAD0, HEAD1)
beat_lo[7:0]        out  one low-band input sample (DATA, LAST)
beat_hi[7:0]        out  one high-band input sample
beat_seed[31:0]     out  the segment's seed, with HEAD0
warm_load           out  pulse: shift one warm-up word into the spare history
warm_lo[63:0]       out  warm-up words, oldest first (W loads per segment,
warm_hi[63:0]       out  all before the segment's HEAD0 beat)
prep_busy           out  a segment is being prepared (descriptor fetched,
                         HEAD0 not yet issued)
fifo_space[4:0]     in   free FIFO entries seen by the write side
out_write           in   pulse: a word was written into the FIFO
replay              in   level from the FIFO write side: read side in reset
=================== ==== =====================================================

The sequencer keeps one read request outstanding, retries a denied
request with the same address in the next cycle, and counts requested
words against the prefetch depth, which includes the word being consumed.
Warm-up words return into ``warm_lo`` and ``warm_hi``, one word per band at
a time, and do not occupy the prefetch buffer. HEAD0 is issued only after
the warm-up loads and once the first data word of each band is present.
Read data that returns during ``replay`` is dropped.

Segment starts are pair addresses, so bit 0 of a descriptor's start word
is always 0. The sequencer keeps the start, the slot mask and its fetch
pointers as bits 11..1, and the band gives bit 0 of each read address.
The seed's t1 (section 6.2) is the trigger timestamp with bit 0 cleared
plus the stamp correction 2W - 2 (S - P), which is even and lies within
-8190 to 2W. It is kept as bits 13..1, because bit 0 is always 0
and bits 28..14 repeat bit 13.

The datapath swaps its spare history in, and loads the pending settings as
active, when a HEAD0 beat enters. The sequencer issues a beat only while
the FIFO can take every word in flight. During ``replay`` it stops, drops
its prefetch and prepared segment, and starts again at ``tail`` when
``replay`` falls.

11.5 Datapath to the FIFO
-------------------------

``out_valid`` and ``out_word[31:0]`` from ``recombine_sum``, exactly
``DATAPATH_LATENCY`` cycles after the beat (5 cycles: the tap line, two
interpolator stages, the mixer products and the output word). A
replay empties the datapath pipeline.

11.6 output_fifo
----------------

Sixteen 32-bit words in ``clk_smp`` registers, Gray pointers through
three-flop synchronisers, and a registered output stage on ``clk_rd``
whose load enable is ``rd_ready`` directly. Each side is cleared
asynchronously by its own reset only. Each side tells the other that it
runs through a two-flop synchroniser (``smp_alive``, ``rd_alive``), which
arrives no later than the pointer. The read side runs only while
``smp_alive`` is seen, and clears its pointer and ``rd_valid`` otherwise.
The write side writes only while ``rd_alive`` is seen, and otherwise
raises ``replay`` and holds its pointer at zero. ``rd_alive`` is the read
side out of reset and seeing ``smp_alive``. When a word of type LAST is
accepted on the port, the read side toggles a flag that the write side
turns into the ``seg_accepted`` pulse. The write side decodes the
synchronised read pointer into a register of its own, so the free space
that it counts lags the read side by four ``clk_smp`` cycles and is never
overstated.

``rd_data`` holds while ``rd_valid`` is high and no transfer takes
place. The acceptance flag is the one read-side register that ``rst_rd_n``
does not clear. It is cleared by ``rst_smp_n``, asserted asynchronously in
``clk_rd`` and released through a ``clk_rd`` ``reset_sync``, together with
the write side's reference copy. Clearing it with ``rst_rd_n`` would toggle
it and free a segment that the host never accepted. ``replay`` falls only
after every LAST accepted before ``rst_rd_n`` has advanced ``tail``.

11.7 ahb_slave and control_regs
-------------------------------

``ahb_slave`` holds the AHB-Lite protocol on ``hclk`` and both sides of
the bridge, a four-phase request/acknowledge handshake with level signals.
Its ``clk_smp`` side gives ``control_regs`` one access at a time:
``reg_req`` (pulse), ``reg_write``, ``reg_addr[11:0]``,
``reg_wdata[31:0]``, answered by ``reg_ack`` (pulse, any later cycle),
``reg_rdata[31:0]`` and ``reg_err``. The slave answers ERROR itself while
``clk_smp`` is in reset (seen through a synchroniser).
