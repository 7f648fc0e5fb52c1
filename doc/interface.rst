.. ------------------------------------------------------------------
.. interface.rst
.. Ports, words, records and ordering rules
.. ------------------------------------------------------------------

==================================
Larvikite-HPB interface definition
==================================

1. Overview
===========

The histo-projection binner (HPB) accepts prompt coincidences and
configuration words on two 64-bit event lanes, bins each coincidence into
one 32 x 16 tile of one of 16 transaxial view groups, and sends each
finished frame to the frame DMA as 16 tiles and a trailer on one 64-bit
readout stream. The lanes and the binning run on ``clk_core``, the readout
runs on ``clk_rd``. The two clocks are asynchronous.

Every stream uses a valid/ready handshake. A word is transferred in a
cycle in which valid and ready are both high at the rising clock edge.
While valid is high and ready is low, the sender keeps the data stable.
A sender never lowers valid without a transfer, except in reset.

2. Top-level ports
==================

The ports of ``hpb_top`` are listed in the table below.

===================  =====  ========  ==========================================
Port                 Dir    Clock     Description
===================  =====  ========  ==========================================
``clk_core``         in     .         Core clock, 118 MHz (8.47 ns)
``rst_core_n``       in     async     Core reset, active low
``clk_rd``           in     .         Readout clock, 100 MHz (10.0 ns)
``rst_rd_n``         in     async     Readout reset, active low
``ev0_valid``        in     clk_core  Lane 0 word valid
``ev0_ready``        out    clk_core  Lanes 0 and 1 ready (same value)
``ev0_data[63:0]``   in     clk_core  Lane 0 word
``ev1_valid``        in     clk_core  Lane 1 word valid
``ev1_ready``        out    clk_core  Lanes 0 and 1 ready (same value)
``ev1_data[63:0]``   in     clk_core  Lane 1 word
``ro_valid``         out    clk_rd    Readout beat valid
``ro_ready``         in     clk_rd    Readout beat accepted by the DMA
``ro_data[63:0]``    out    clk_rd    Readout beat
``ro_last``          out    clk_rd    Last beat of a tile or trailer
``scan_en``          in     .         Scan shift enable
``test_mode``        in     .         Test mode: resets and clock gates bypassed
``scan_in[11:0]``    in     .         Scan chain inputs
``scan_out[11:0]``   out    .         Scan chain outputs
===================  =====  ========  ==========================================

``ev0_ready`` and  ``ev1_ready`` are driven by one register and are always
equal. A lane may be valid alone. No output depends combinationally on an
input.

In functional operation ``scan_en`` and ``test_mode`` are held low. Scan
chains 0 to 7 pass through the partitions (chains 2p and 2p+1 through
partition p), chains 8 to 10 are the top's ``clk_core`` chains and chain 11
is its ``clk_rd`` chain. The RTL ties ``scan_out`` low; the chains are
inserted by the implementation flow.

3. Event lane words
===================

3.1 Word kinds
--------------

Bits 63:62 of each word give its kind, as below.

====  ===================================================
Kind  Meaning
====  ===================================================
0     Prompt coincidence
1     Configuration word
2, 3  Discarded, counted as a discarded word
====  ===================================================

3.2 Word order
--------------

The word order is the order of handshake cycles, and within one cycle the
word on lane 0 comes before the word on lane 1. Every rule below that
depends on order uses this word order. Configuration takes effect exactly
at its place in the word order: a word before it in the order is handled
with the old setting, a word after it with the new one, whatever the lane.

3.3 Coincidence word
--------------------

The fields of a coincidence word are given in the table below.

=======  =============  ======================================
Bits     Field          Description
=======  =============  ======================================
63:62    kind           0
61:52    crystal_a      Crystal index of end a (0 to 1023)
51:45    ring_a         Ring index of end a (0 to 127)
44:35    crystal_b      Crystal index of end b
34:28    ring_b         Ring index of end b
27:15    tof            TOF difference, two's complement
14:0     .              Reserved, ignored
=======  =============  ======================================

3.4 Configuration word
----------------------

Bits 61:58 of a configuration word give its code. The payload fields of
each code are given in the table below. Bits not named are ignored.

====  ===============  ========  =====================================================
Code  Name             Bits      Fields
====  ===============  ========  =====================================================
0     coordinate       55:48     table index (0 to 255)
                       31:16     x, two's complement
                       15:0      y, two's complement
1     view             51:48     view group (0 to 15)
                       31:16     cos, two's complement, 14 fraction bits
                       15:0      sin, two's complement, 14 fraction bits
2     slab window      47:40     ring sum minimum
                       39:32     ring sum maximum
                       30:24     ring difference maximum
3     TOF scale        15:0      scale, unsigned, 8 fraction bits
4     frame start      .         none
5     frame end        .         none
6-15  .                .         discarded, counted as a discarded word
====  ===============  ========  =====================================================

The reset values of the settings are given in the table below. The
coordinate table has no reset value. Its contents are undefined after
power-up and after ``rst_core_n``, and the host loads it before it opens a
frame.

=======================  ================================
Setting                  Reset value
=======================  ================================
ring sum minimum         0
ring sum maximum         255
ring difference maximum  127
view cos, every view     0x4000 (1.0)
view sin, every view     0
TOF scale                0x0100 (1.0)
=======================  ================================

3.5 Frames
----------

After reset no frame is open. A frame start opens a frame and a frame end
closes it. A coincidence that arrives while no frame is open is discarded
and counted as an outside-frame event. Configuration words other than the
frame markers are accepted at any time.

A frame start while a frame is open, and a frame end while none is open,
are discarded and counted as discarded frame markers. They cause no swap of
the histogram banks, no tiles and no trailer. The open frame continues
after a discarded start and keeps every event that it already holds.

A frame end waits at the intake, with both lanes stalled, while the
previous frame's trailer has not yet been written into the readout FIFO or
dropped at a readout reset. The frame end's port cycle and at most one
further port cycle are accepted before the lanes stall. In each partition
the frame end also waits while the other bank pair is still draining. No
word is lost by these waits.

Frames are numbered from 0 after ``rst_core_n``, and the number increases
by one at each frame end that is not discarded. Bit 0 of the frame number
is the frame parity.

4. Binning
==========

4.1 Geometry
------------

The coordinate table holds the position of each crystal of the first
quadrant of a ring. Bits 9:8 of a crystal index give its quadrant q and
bits 7:0 its table index i. With (x0, y0) the entry at i, the crystal's
position is (x0, y0) for q = 0, (-y0, x0) for q = 1, (-x0, -y0) for q = 2
and (y0, -x0) for q = 3, computed without overflow.

The midpoint of the line of response is ``x = floor((xa + xb) / 2)`` and
``y = floor((ya + yb) / 2)``, each clamped to the range -32768 to 32767.

The crystal index sum ``s = crystal_a + crystal_b`` has 11 bits. The view
group is ``v = s[9:6]``. The orientation bit is
``o = (crystal_a > crystal_b) XOR s[10]``. When o is 1 the TOF difference
is negated. A TOF difference of -4096, the most negative code of the
field, marks a coincidence whose TOF was not measured. It is taken as 0
in both orientations, so that its t has no TOF term. The coincidence is
counted as binned, or as an out-of-tile drop, as section 4.2 gives.

The ring sum ``ring_a + ring_b`` must lie within the ring sum minimum and
maximum, both included, and ``|ring_a - ring_b|`` must not exceed the ring
difference maximum. A coincidence in an open frame that fails either test
is discarded and counted as a window reject.

4.2 Placement
-------------

Each view group v is owned by partition ``p = v mod 4`` and has the local
index ``l = v div 4`` there. With cos and sin of view v and the TOF scale,
all divisions rounding towards minus infinity:

* ``u = floor((x * cos + y * sin) / 2**14)``
* ``t = floor((y * cos - x * sin) / 2**14) + floor(tof * scale / 2**8)``
* ``u_bin = floor(u / 2**9) + 16``
* ``t_bin = floor(t / 2**10) + 8``

Here tof is the value after the orientation negation. A coincidence with
u_bin outside 0 to 31, or t_bin outside 0 to 15, is dropped and counted by
its partition as an out-of-tile drop. Every other coincidence adds one to
counter (u_bin, t_bin) of view v. Counters are 16 bits wide and saturate
at 65535.

4.3 Hits on one counter
-----------------------

Every coincidence is counted, whatever its distance in the word order from
earlier coincidences on the same counter or on the other counter of the
same SRAM word. The counter's final value is the number of its
coincidences, limited to 65535. Same-word updates at distances 1, 2, 3 and
4 in a partition's pipeline, with or without idle cycles between them,
give this result.

5. Readout stream
=================

5.1 Records
-----------

Every frame that ends is read out as 16 tile records in view order
0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15, followed by one
trailer record. A record ends with a beat that has ``ro_last`` high. Frame
N's records are complete before frame N+1's first beat.

A tile record is one header beat, 128 data beats and one status beat. A
trailer record is one trailer beat, four count beats and one status beat.
Every record therefore ends with a status beat, which carries ``ro_last``
and says whether the record is complete. Bits 63:60 of a header, trailer
or status beat give the beat type, as in the table below.

====  =============  ===========  ==============================================
Type  Beat           Bits         Fields
====  =============  ===========  ==============================================
1     tile header    59:56        view group
                     55:40        frame number
2     status         59:56        view group (0 after a trailer or in an abort beat)
                     55:40        frame number (0 in an abort beat)
                     0            1 aborted, 0 complete
3     trailer        55:40        frame number
                     39:32        records dropped at readout reset
                     31:0         coincidences binned in the frame
.     count 1        63:32        window rejects
                     31:0         discarded words
.     count 2        63:32        outside-frame events
                     31:0         discarded frame markers
.     count 3        63:32        out-of-tile drops, partition 1
                     31:0         out-of-tile drops, partition 0
.     count 4        63:32        out-of-tile drops, partition 3
                     31:0         out-of-tile drops, partition 2
====  =============  ===========  ==============================================

Fields not named are 0. Count beats carry counts only, so they have no
type field. A record whose status beat has bit 0 set is aborted, and so is
a record whose ``ro_last`` beat comes before its full length (130 beats
for a tile, 6 for a trailer). A frame is read out as 2,086 beats.

Data beat j of a tile (j = 0 to 127) holds the counters of t_bin = j div 8
and u_bin = 4 * (j mod 8) + k in bits 16k+15 to 16k, for k = 0 to 3.

5.2 Trailer counts
------------------

Each count is 32 bits wide and saturates at its largest value, and so
does the 8-bit count of dropped records. The frame number wraps from 65535
to 0. A trailer's counts cover the words accepted after the
previous counted frame end (or after ``rst_core_n``) up to and including
the frame end that closes its frame, so that every accepted word is counted
in exactly one trailer, or in none if no frame end follows it. The
coincidences binned are those in the frame that passed the slab window;
the out-of-tile drops are counted among them.

6. Resets
=========

Both resets are active low, asserted asynchronously and released
synchronously to each clock inside the block. Each reset must be held low
for at least 4 ``clk_rd`` cycles (40 ns) while both clocks run. Either
reset may be asserted in any cycle, alone or together with the other.

After ``rst_core_n`` is released, each partition clears all four histogram
banks. ``ev0_ready`` and ``ev1_ready`` stay low until every partition has
finished, at most 530 ``clk_core`` cycles after the release, and may rise
in any cycle after that. The first handshake cycle after they rise is
handled like any other.

The effect of each reset on the readout is given in the table below.

=======================  ==========================================================
Reset                    Effect
=======================  ==========================================================
``rst_core_n`` alone     All ``clk_core`` logic, settings and counts return to reset.
                         Open and pending frames are lost. The readout FIFO is
                         flushed. A beat already presented on ``ro_*`` stays until
                         it is taken. The reset reaches the read side through a
                         two-flop synchronizer, so up to two further beats that
                         were written before the reset can still be presented
                         within three ``clk_rd`` cycles of it. If any of these
                         beats, or an earlier one, opened a record that has not
                         ended, the next beat is an abort beat (type 2, bit 0
                         set, ``ro_last`` high).
``rst_rd_n`` alone       ``ro_valid`` is low during the reset. The readout FIFO is
                         flushed, and records whose last beat has already entered
                         it are lost without a count. The first record whose last
                         beat has not yet entered the FIFO is dropped to its end,
                         whether a tile or a trailer, and counted in the next
                         trailer written into the FIFO; if none of its beats has
                         entered the FIFO, it may instead be read out whole. The
                         histogram banks are still drained and cleared. Readout
                         resumes at the next record's first beat. Binning goes on.
both                     ``clk_core`` logic as for ``rst_core_n``, readout as for
                         ``rst_rd_n`` (a presented beat is lost). No abort beat.
=======================  ==========================================================

The resets act together when their low periods overlap, and when
``rst_rd_n`` is asserted after ``rst_core_n`` but before its abort beat has
been taken.

``ro_valid`` may rise in the first ``clk_rd`` cycle after the readout
logic leaves reset and flush.

7. Partition interface
======================

The partition ``hpb_part`` owns four view groups and has no parameters.
All four copies are identical. Every port is registered inside it.

=================  =====  =============================================
Port               Dir    Description
=================  =====  =============================================
``clk_core``       in     Core clock
``rst_core_n``     in     Core reset, active low, released synchronously
``q_valid``        in     Queue entry valid
``q_ready``        out    Queue entry accepted
``q_data[49:0]``   in     Queue entry
``dr_valid``       out    Drained word valid
``dr_ready``       in     Drained word accepted
``dr_data[31:0]``  out    Drained word
``scan_en``        in     Scan shift enable
``test_mode``      in     Test mode
``scan_in[1:0]``   in     Scan chain inputs
``scan_out[1:0]``  out    Scan chain outputs, tied low in the RTL
=================  =====  =============================================

The fields of a queue entry are given in the table below.

=======  ===========  ======================================================
Bits     Field        Description
=======  ===========  ======================================================
49:48    kind         0 coincidence, 1 view, 2 TOF scale, 3 frame end
47       parity       frame parity (coincidence, frame end)
46:45    view         local view index l (coincidence, view)
44:29    x            midpoint x, or cos (view), or scale (TOF scale)
28:13    y            midpoint y, or sin (view)
12:0     tof          TOF difference after orientation (coincidence)
=======  ===========  ======================================================

Fields not used by a kind are 0. Coincidences go only to their owning
partition, view entries to the owning partition of their view group, and
TOF scale and frame end entries to all four partitions at their place in
the word order.

Histogram banks 0 and 1 form pair 0, and banks 2 and 3 pair 1. The pair is
the frame parity, the bank in the pair is bit 1 of l, the word address is
{l[0], t_bin, u_bin[4:1]} and u_bin[0] selects bits 15:0 (0) or 31:16 (1).

A frame-end entry is accepted only when the other pair has finished
draining. The pair of the ended frame is then drained on ``dr_*`` once all
older updates are written: bank l[1] = 0 then bank l[1] = 1, each in word
order, so that the partition sends 1,024 counter words (its four tiles in
the order l = 0 to 3) and then one word with its out-of-tile drop count for
that frame (32 bits, saturating). Each counter word is cleared in its bank
after it is read. After ``rst_core_n`` the partition clears all banks
before ``q_ready`` first rises.

8. Clinical-spread workload
===========================

The throughput target is measured on this workload. The coordinate table
places crystal i of the first quadrant at angle ``phi = 2 pi i / 1024`` on
a ring of radius 8000, that is ``x0 = round(8000 cos phi)`` and
``y0 = round(8000 sin phi)``. The view table holds
``cos = round(16384 cos theta)`` and ``sin = round(16384 sin theta)`` with
``theta = pi (v + 0.5) / 16`` for each view v, and the TOF scale is 0x0100.
The slab window accepts every ring pair.

Both lanes are valid in every cycle. Each lane keeps the view group of its
previous coincidence with probability 0.5 and otherwise draws one of the 16
uniformly. For view group v, the crystal difference d is drawn uniformly
from 302 to 721, which keeps the line of response inside a centred
cylinder of 60% of the ring diameter, and the index sum s is drawn
uniformly from 64v to 64v + 63 with the parity of d. Then
``crystal_a = ((s - d) / 2) mod 1024`` and
``crystal_b = (crystal_a + d) mod 1024``. The rings are drawn uniformly
from 0 to 63 and the TOF difference uniformly from -2000 to 2000.

A frame lasts 20,000 cycles of offered words, with the frame end on lane 0
and the frame start of the next frame on lane 1 of the same port cycle.
The figure ``events_per_cycle`` is the number of coincidences accepted,
divided by the number of cycles from the first frame start to the last
frame end. The target is 1.8 or more at the planned queue depth.
