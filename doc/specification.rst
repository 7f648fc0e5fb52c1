.. ------------------------------------------------------------------
.. specification.rst
.. Larvikite-HPB design specification
.. ------------------------------------------------------------------

===========================
Larvikite-HPB specification
===========================

1. Design
=========

The histo-projection binner (HPB) is the event binner of the PET
acquisition processor. It takes prompt coincidences from the coincidence
processor on two 64-bit event lanes, bins each one into the 32 x 16
histo-projection tile of one of 16 transaxial view groups, and sends every
finished frame to the frame DMA as 16 tiles and a trailer on one 64-bit
readout stream. The host reconstructs directly from these view-based tiles.

The block is built on IHP SG13G2 for 118 MHz. It is one top level,
``hpb_top``, holding four copies of one hardened partition, ``hpb_part``.
Partition p owns the four view groups whose number modulo 4 is p. The top
holds the intake, the geometry and classifier, the view-sorted dispatch and
the readout. The ports, word formats, arithmetic, records, reset effects
and the partition interface are defined in the Larvikite-HPB interface
definition, which is the reference for everything seen at a port.

The names below are fixed, because the locked sign-off limits match them.

==================  ==========================================================
Item                Name
==================  ==========================================================
Levels              ``hpb_part`` (hardened, placed four times), ``hpb_top``
Clocks              ``clk_core`` (8.47 ns), ``clk_rd`` (10.0 ns, asynchronous)
Resets              ``rst_core_n``, ``rst_rd_n``
Modes               ``func``, ``shift`` (scan shift, both clocks at 40 ns)
Top event lanes     ``ev0_*``, ``ev1_*``
Top readout         ``ro_*``
Partition ports     ``clk_core``, ``rst_core_n``, ``q_*``, ``dr_*``
Test ports          ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
==================  ==========================================================

A new port must use one of these prefixes, since the locked port budgets
are matched by name.

1.1 Block diagram
-----------------

Data flows from the south edge of the die to the north edge. The blocks
below are listed in that order.

==================  =========  ================================================
Block               Level      Function
==================  =========  ================================================
Intake              top        Lockstep handshake of both lanes, skid buffer
                               of whole port cycles
Geometry            top        Coordinate lookups, midpoint, view group,
                               orientation, slab window
Dispatch            top        One queue per partition, up to two writes and
                               one read per cycle
Placement           partition  Rotation into view coordinates, TOF offset,
                               bin address
Histogram           partition  Four two-port banks of 16-bit saturating
                               counters, drain and clear
Readout merger      top        Whole tiles from one partition at a time,
                               headers, status beats, trailer
Readout FIFO        top        16 entries from ``clk_core`` to ``clk_rd``,
                               registered ``ro_*`` outputs
==================  =========  ================================================

2. Pipeline
===========

2.1 Intake and geometry
-----------------------

Both lanes are accepted in lockstep. One register drives ``ev0_ready`` and
``ev1_ready``, and one two-entry skid buffer holds whole port cycles, so the
two words that leave it always come from the same handshake cycle. A port
cycle that holds a configuration word is split into a lane 0 slot followed
by a lane 1 slot, which keeps every setting at its place in the word order.
No port has a combinational path to another port.

The geometry stage reads four copies of the quarter-ring coordinate table,
one for each end of each lane, so two coincidences are looked up in every
cycle. The quadrant bits rotate each point by a multiple of 90 degrees in
17-bit arithmetic, and the midpoint is formed and clamped to 16 bits. The
view group, the orientation bit and the negated TOF difference follow from
the crystal index sum. SRAM read data is valid only in the cycle after the
read, so the stage must capture it or repeat the read when it stalls.

2.2 Dispatch
------------

Each coincidence is written into the queue of partition (view group modulo
4). A queue takes up to two writes and gives one read per cycle, and holds
``QUEUE_DEPTH`` entries of 50 bits. View entries go to the queue of the
owning partition. TOF scale and frame end entries go to all four queues in
word order, so every partition sees them at their place among its events.
Coordinate, slab window and frame start words end in the top.

A full queue stalls the geometry stage, and through it the lanes. The full
decision must use the queue state of the same cycle, or an equivalent
credit count. A full flag registered one cycle late lowers the sustained
rate at depth 4 to about 1.3 events per cycle.

2.3 Placement
-------------

The partition rotates the midpoint into its view's coordinates and adds the
scaled TOF difference along the view axis. Each of the five products (x cos,
y sin, y cos, x sin, tof scale) is a two-stage multiplier of its own, split
at bit 8 of its second operand. The bin address, its out-of-tile decision
and the drop count follow as defined in the Larvikite-HPB interface
definition, section 4.2.

The unit is built as two paths, the u path (x cos + y sin) and the t path
(y cos - x sin + tof scale), each with its own operand registers. They meet
only at the 10-bit M3 register of u, which the t path reads for the bin
address, so each path can be placed in a logic band of its own (section
9.1). The stages of both paths are given in the table below. The bin
address leaves E0 four edges after the operands are registered, as before
the split.

=====  ======================================  ==========================================
Edge   u path                                  t path
=====  ======================================  ==========================================
M0     x, y, cos and sin registered            x, y, tof, cos, sin, scale and the entry's
                                               control registered
M1     Partial products of x cos and y sin     Partial products of y cos, x sin and tof scale
M2     Products                                Products
M3     floor((x cos + y sin) / 2^23)           floor((y cos - x sin) / 2^14) and
                                               floor(tof scale / 2^8)
E0     None                                    t sum, out-of-tile decision and bin address
=====  ======================================  ==========================================

2.4 Histogram update
--------------------

Each bank is a two-port 512 x 32 SRAM holding two 16-bit counters in a
word. An update reads on port B and writes on port A. The steps of one
update are given by clock edge in the table below.

====  ===========================================================================
Edge  Step
====  ===========================================================================
E0    Bin address registered
E1    Port B samples the read address
E2    Read data captured in a register at the SRAM output pins
E3    Newest value chosen from the read register and three forwarding
      registers, saturating increment, write data registered
E4    Port A samples the write
====  ===========================================================================

The SRAM gives no usable data when it reads a word in the same edge as a
write to it. The updates one, two and three cycles ahead of an event are
therefore forwarded from registers, and the address compares are made one
cycle early. A compare covers the pair, the bank and the word address but
not the half-word, and the whole word is forwarded, because an update of
one counter writes back both.

The path from E1 to E2 is the tightest in the design. The read takes
6.62 ns of the 8.47 ns period at the slow corner and leaves about 0.9 ns.
The capture register must sit at the
output pins, and the SRAM clock, which passes a clock gate, must not arrive
later than the clock of the capture register at any corner. Each pair's
gate is therefore clocked from the ungated tree ahead of the registers. At
the 125 MHz grade the SRAM clock must lead by the amount derived in
section 14.3.

2.5 Frames and drain
--------------------

Banks 0 and 1 form pair 0, banks 2 and 3 pair 1, and the frame parity
selects the pair. A frame-end entry swaps the pairs once all older updates
are written. The ended pair is then read on port B at four words in five
cycles, each word is cleared on port A after it is read, and the words
leave on ``dr_*`` under back-pressure. The drain buffer sets this rate,
because it lets four words be outstanding from the issue of their reads
until they leave it, and that loop takes five cycles. A frame-end entry
that arrives while the other pair still drains waits in the queue, so the
queues fill and the lanes stall.

The top takes its counts for a frame at the frame end, and holds a later
frame end at the intake while the previous trailer is still pending, so
every trailer carries its own frame's counts. A frame of 4 partitions x
1,024 words takes about 5,200 ``clk_core`` cycles (44 us at 118 MHz)
through the merger, counted from its frame end to the last beat of its
trailer, with balanced traffic at full rate and ``ro_ready`` high (about
320 cycles a tile). This is the shortest frame that never stalls the
lanes.

2.6 Readout
-----------

The merger takes whole tiles from one partition at a time in view order,
packs two drained words into each 64-bit beat, and adds a header and a
status beat to every tile and a trailer to every frame. It writes the
readout FIFO, an asynchronous FIFO of 16 entries with Gray-coded pointers.
The read side drives ``ro_*`` from registers.

A record starts only once the last beat of the record before it has
entered the FIFO, so a readout reset finds at most one record between the
merger and the FIFO (the output register and the two-entry beat slice).
The count of dropped records is cleared once the trailer that carries it
has entered the FIFO whole, so a trailer dropped at a readout reset passes
its count on to the next one.

3. Memories
===========

The block holds 20 SRAM macros from the installed IHP SRAM library. Each is
placed behind a wrapper, with its DLY pins tied to 1 and its BIST pins tied
off. The macros are listed in the table below, with the read time from the
kit's slow-corner Liberty.

=====================  ================================  =====  ===============  ============
Use                    Macro                             Count  Size (um)        Read at slow
=====================  ================================  =====  ===============  ============
Coordinate table       RM_IHPSG13_1P_256x32_c2_bm_bist   4      416.64 x 118.78  5.19 ns
Histogram banks        RM_IHPSG13_2P_512x32_c2_bm_bist   16     685.49 x 219.77  6.62 ns
=====================  ================================  =====  ===============  ============

The coordinate copies sit in the top and the histogram banks four to each
partition. Every signal pin of both macros lies on one long edge on Metal2,
and their supply pins are Metal4 stripes. The coordinate table is never
cleared and must be loaded by the host after power-up and after each
``rst_core_n``.

4. Clocks
=========

The two clocks are given in the table below, with ``clk_core`` at its
118 MHz grade (the 125 MHz grade is given in section 14). Setup
uncertainty is per clock, hold uncertainty is 50 ps for both, and on-chip variation is a 5%
derate (early 0.95, late 1.05).

============  ===========  ==============  ======================  ===========
Clock         Period       Shift period    Setup uncertainty       Source
============  ===========  ==============  ======================  ===========
``clk_core``  8.47 ns      40 ns           250 ps                  south edge
``clk_rd``    10.0 ns      40 ns           300 ps                  north edge
============  ===========  ==============  ======================  ===========

The clocks are asynchronous. Their only crossings are the readout FIFO's
Gray pointers, the flush handshake and the reset synchronizers, each into a
two-flop synchronizer wrapper, and the FIFO's 65-bit entries, which pass
without a synchronizer because an entry is read on ``clk_rd`` only after
the synchronized write pointer shows it.

4.1 Insertion delay
-------------------

``clk_core`` reaches every flop and every SRAM clock pin within 5.1 ns of
the block pin at the slow corner, through the hierarchy. The chip balances
its neighbours to this figure. The budget is shared between the levels as
below. The nominal figures are slow-corner delays, and the derated column
applies the 5% late derate.

=====================================  =======  =======
Segment                                Nominal  Derated
=====================================  =======  =======
``clk_core`` pin to partition pin      2.20 ns  2.31 ns
Partition pin to every sink            2.40 ns  2.52 ns
Sum                                    4.60 ns  4.83 ns
Reserve to the 5.1 ns limit            0.50 ns  0.27 ns
=====================================  =======  =======

The trees of release 1.2 split the insertion differently: the partition's
segment takes up to 2.72 ns (timed in the partition alone, derated),
beyond its share, while the flat insertion of 4.38 ns at the latest sink
holds the limit.

The top's own registers are balanced to the partition registers on the
partition's data ports, which are the registers that the top exchanges data
with. The partition's timing views give the mean arrival at those registers
as the clock tree path of their ``clk_core`` pin, and the top's tree builder
balances to that figure. Clock trees use only buffers and inverters of drive
4 and above. The trunk runs from the
south edge to the middle of the die, where the four partition clock pins
lie close together.

4.2 Clock trees
---------------

Both levels build their ``clk_core`` tree in clusters of at most 8 sinks,
since the Liberty fanout limit of 8 binds clock nets, with a cluster
diameter of 60 um and a buffer every 200 um in the partition and every
150 um at the top. Every tree buffer is then sized to the smallest of
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` whose slew at its
loads stays within 0.25 ns at the slow corner, or 0.15 ns (0.12 ns at the
top) on a trunk net, which drives only buffers and gates. A tree buffer
that the builder places over a macro is moved to the macro's side nearest
its nets before legalizing. Branches are balanced to the median register
arrival by resizing, and a branch that is early at the smallest size gets
one buffer more ahead of it, or ahead of the clock gate that drives it.
The trees use no dummy loads. At the top, each partition's clock pin is
delayed where needed so that its registers, which lie the view's latency
behind the pin, meet the median arrival of the top's registers.

The tree stage balances on estimated wires. On the routed partition, a
last stage reads the extracted arrivals at the slow corner and, while the
register clock spread is above 0.45 ns, puts one buffer ahead of the
highest branch above the earliest register whose registers all arrive in
the earlier half between the earliest and the median arrival, ahead of
the clock gate where a gate drives that branch. A tree buffer left with
no load is removed there.

The limits on the trees are given in the table below. The register clock
spread is the latest less the earliest late arrival at the partition's
register clock pins, SRAM clock pins excluded, at the slow corner with the
5% derate on the final layout. The SDCs set no clock transition limit, so
the Liberty maximum transition of each pin applies at every corner.

=========================================  ==========================
Figure                                     Limit
=========================================  ==========================
Partition register clock spread, slow      under 0.5 ns
Register and SRAM clock pin slew, typical  150 ps
Clock pin slew, every corner               Liberty maximum transition
``clk_core`` insertion, flat, slow         5.1 ns (section 4.1)
Bank SRAM clock                            before its capture
                                           registers (section 2.4)
=========================================  ==========================

5. Resets
=========

Both resets are active low, asserted asynchronously and released
synchronously. Each reset is synchronized into both clock domains, in four
synchronizer wrappers. In its own domain a reset passes through a reset
synchronizer, which asserts asynchronously, releases after two clock
edges and is bypassed by ``test_mode``. Into the other domain it passes
through a plain two-flop synchronizer as a flush flag, asserted and
released synchronously, so that no flop is ever reset asynchronously by
the other domain's reset. Each partition registers the release of its
``rst_core_n`` pin once more before it fans out. The effect of each reset,
alone or together, is given in the Larvikite-HPB interface definition,
section 6.

The minimum reset length is 4 ``clk_rd`` cycles (40 ns) with both clocks
running, counted in the slower clock. The flush flag reaches the other
domain in at most three of its cycles (30 ns in ``clk_rd``, 25.4 ns in
``clk_core``), so both FIFO sides have stopped before the shortest reset
ends.

A reset of either domain flushes both sides of the readout FIFO together,
and both sides leave the flush only when both have seen it. The flush is a
request and acknowledge handshake. A FIFO pointer is cleared only while the
other side is stopped, so no Gray pointer ever moves by more than one step
while it can be sampled. After
``rst_core_n`` each partition clears its four banks, which takes 512
cycles, before ``q_ready`` first rises. The lanes stay stalled until every
partition is ready, at most 530 ``clk_core`` cycles after the release.

6. Clock gating
===============

Clock gates use the one approved clock-gating cell, ``sg13g2_slgcp_1``,
behind the wrapper ``hpb_clock_gate``. The cell latches its enable while
the clock is low, so the enable must be settled at the gate's clock pin,
which is earlier than the gated registers' clock pins by the gate and its
subtree. The gated registers must reach the same insertion through their
gate as their ungated neighbours, so that the paths out of them keep their
skew. The test enable opens a gate whatever its enable, so every scan flop
is clocked in shift.

Every gate group is listed in the table below. The gate counts are for one
instance of the level, so the partition's groups are present four times in
the block.

==================  =========  =====  ==============================  ============================  ================
Group               Level      Gates  Enable                          Gated sinks                   Test enable
==================  =========  =====  ==============================  ============================  ================
Bank pair           partition  2      Any access that the next cycle  Both ports of the pair's two  ``scan_en`` or
                                      may make, registered a cycle    SRAMs (4 clock pins)          ``test_mode``
                                      ahead (section 14.4)
View table          partition  4      View entry for this local       Cosine and sine of the        ``scan_en`` or
                                      view, or reset asserted         view (32 flops a gate)        ``test_mode``
TOF scale           partition  1      TOF scale entry, or reset       TOF scale (16 flops)          ``scan_en`` or
                                      asserted                                                      ``test_mode``
Intake FIFO entry   partition  4      Cycle that writes this entry    Skid FIFO entry (50 flops a   ``scan_en`` or
                                                                      gate)                         ``test_mode``
Drain buffer entry  partition  4      Cycle that writes this entry    Drained word entry (32 flops  ``scan_en`` or
                                                                      a gate)                       ``test_mode``
Slab window         top        1      Slab window slot                Ring sum minimum and          ``scan_en``
                                                                      maximum, ring difference
                                                                      maximum (23 flops)
Queue entry         top        16     Cycle that writes this entry,   Queue entry (50 flops a       ``scan_en``
                                      by either dispatch port         gate)
==================  =========  =====  ==============================  ============================  ================

Each partition therefore holds 15 gates, over its 4 SRAMs and 472 flops,
and the top holds 17 gates over 823 flops, 77 gates in the block. The
coordinate table SRAMs in the top are not gated.

Each queue has one gate for each of its ``QUEUE_DEPTH`` entries (4, so 16
entries and 800 flops over the four queues). The gate of entry i is enabled
in exactly the cycle in which the queue's first write goes to entry i (the
write pointer) or its second write goes to entry i (the write pointer plus
one). At most two coincidences are written in a cycle, but a TOF scale or
frame end entry is written into all four queues in the same cycle, so up to
four queue entry gates, one in each queue, are enabled together. The intake
FIFO and drain buffer entries of a partition are written one at a time, and
the gate of entry i is enabled in the cycle that writes entry i at the
write pointer. An entry register has no reset and no hold multiplexer. It
is clocked only when it is loaded and keeps its value otherwise, so the
entry gates change no behaviour at any port or at any register named in
the Larvikite-HPB interface definition.

The view table and TOF scale gates are also enabled while reset is
asserted, so their reset values are loaded on a clock edge as well. The
slab window gate is not, and its registers take their reset values from
the asynchronous reset alone. A simulation that starts with the reset
already asserted sees no reset edge there and must load the slab window
before it relies on it.

The entry gates are checked in simulation (``make gating``) by checkers
bound into the queue, intake and drain modules. In every ``clk_core`` cycle
they compare each gate's enable with its entry's write condition, counted
from the module's inputs, and they require that an entry changes only after
a cycle whose gate was enabled, and then to the value written.

7. Scan
=======

Scan is full scan with muxed scan flops, inserted by the implementation
flow. The RTL holds the scan ports with ``scan_out`` tied low. A chain stays
in one clock domain, never crosses a partition boundary, and never ends on
the first stage of a synchronizer. The chain map is given in the table
below.

=========  ============  =========================
Chains     Clock         Level
=========  ============  =========================
0, 1       ``clk_core``  partition 0
2, 3       ``clk_core``  partition 1
4, 5       ``clk_core``  partition 2
6, 7       ``clk_core``  partition 3
8 to 10    ``clk_core``  top
11         ``clk_rd``    top
=========  ============  =========================

The top therefore has 12 ``scan_in`` and 12 ``scan_out`` ports, and each
partition has 2 of each.

8. Port timing
==============

8.1 Top level
-------------

The external budgets of the top are given in the table below. Every
minimum is 0. Delays count from the mean clock arrival over the top's own
registers at the corner being timed, not from the clock at the block pin,
because the block's insertion delay (about 2.5 ns at slow) is more than a
quarter of the period. The integration notes give the measured arrival at each corner
and what the chip must present.

=================================  ===========  =========  =========  ==========
Ports                              Clock        Input      Output     Edge
=================================  ===========  =========  =========  ==========
``ev0_*``, ``ev1_*``               clk_core     3.4 ns     3.4 ns     south
``ro_*``                           clk_rd       4.5 ns     4.5 ns     north
``scan_in``, ``scan_out``          own chain    25%        25%        by chain
=================================  ===========  =========  =========  ==========

In shift mode the lane and readout ports also get 25% of the shift period.
Every top input is driven by an ``sg13g2_buf_4`` and every output carries
10 fF.

8.2 Partition interface
-----------------------

Every partition port is registered inside the partition, close to its pin,
and every top flop that faces a partition pin sits in the spine near that
pin. The partition's constraints give the top 60% of the ``clk_core``
period (5.08 ns, 4.80 ns at 125 MHz) on each input and output, counted from the mean clock
arrival at the partition's registers, with a minimum of 0. The partition
keeps the other 3.39 ns (3.20 ns) for its pin-to-register and
register-to-pin paths.
Events travelling north from the geometry, and beats travelling north from
the merger to the FIFO, pass through register slices in the spine.

9. Floorplan
============

The top's outline is derived from the first synthesis at ``QUEUE_DEPTH`` 4
(flow of commit 44701ea), and the partition's from its hierarchical
synthesis with the placement unit split into its u and t paths. Both
are fixed at RTL freeze (section 9.3).

9.1 Partition
-------------

The four banks stand in one column along the partition edge away from the
spine. In the partition's R0 view they are, from the south, bank 0 (pins
north), a logic band, bank 1 (pins south), bank 2 (pins north), a second
band and bank 3 (pins south), so each pair faces its own band. The macro's
pins lie on its south edge in R0, so banks 0 and 2 are placed MX. A
placement column along the spine edge joins both bands. All 94 partition
pins, ``clk_core`` among them, lie on the spine edge within its southern
400 um.

The partition is sized for 52% utilization of the area left after the SRAMs
and their 20 um halos. The placed cell area is taken as the synthesized
area plus the scan flops' growth plus a placement growth of 17%, which the
first placement measured (it came out at 60.3% against a 52% target
without it). The derivation is given in the table below. Synthesis keeps
the hierarchy, and with the placement unit's operand registers held once
in each path, the cell area is 5% above that of the first, flat synthesis
(191,907 um2).

===============================================  ==================
Quantity                                         Value
===============================================  ==================
Cells after synthesis (buffers included)         15,383
Cell area after synthesis                        202,369 um2
Growth of the scan flops                         24,327 um2
Placed cell area with 17% growth                 265,200 um2
Area needed at 52%                               510,100 um2
Outline                                          823.68 x 1,512.00 um
Placement column                                 107.63 um
Height of each logic band, halos included        288.90 um
===============================================  ==================

The SRAM column with halos fixes the width at 725.5 um plus the placement
column. The outline was derived by widening the placement column first and
the height second, which keeps the top at 1.47:1.

The logic is placed by unit, so that no unit other than the histogram
straddles the banks, whose blockage of Metal1 to Metal4 leaves the column
as the only path between the bands. During global placement each unit in
the table below is held in one rectangle, sized for its cells at 52 to 67%
with the placer's padding, and the histogram is left free. Its
read-capture registers must sit at the banks' output pins, which run along
the whole width of both bands, so every rectangle keeps three rows clear at
each bank edge. The rectangles only guide global placement. They are
removed before legalization, so that repair and clock buffers are placed
freely.

==============  =====================================  ================
Unit            Region                                 Size (um)
==============  =====================================  ================
Intake          Column beside bank 0 and band A        107.6 x 488.7
u path          Band A, western 555 um                 555.0 x 224.9
Drain           Column between the bands               107.6 x 389.5
t path          Band B, whole width                    813.1 x 224.9
View table      Column beside bank 3                   107.6 x 239.8
Histogram       Free                                   None
==============  =====================================  ================

Apart from the histogram, the units meet across the column only at
registers. The intake's entries go north to the view table and the t
path's operand registers, the view table's cosine and sine go south to the
u path's operand registers, and the u path's 10-bit M3 register goes north
to the t path.

9.2 Top
-------

The top is a rectangle of about 1.5:1, taller than wide. The four
partitions sit 2 x 2 around a north-south spine 440 um wide, with their pins
facing the spine. Its derivation is given in the table below.

=========================================================  ===============
Quantity                                                   Value
=========================================================  ===============
Width, 2 x 823.68 + 440 spine + 2 x 5 edge                 2,097.4 um
Height, 2 x 1,512 + 39.5 channel + 2 x 5 edge              3,073.5 um
Aspect ratio                                               1.47
=========================================================  ===============

The partition orientations are given in the table below. With them, every
pin group faces the spine, and all four meet at the middle of the die.

==========  ===========
Position    Orientation
==========  ===========
North-west  R0
North-east  MY
South-west  MX
South-east  R180
==========  ===========

The plain channel between the two partitions of a column is 40 um at most.
The spine holds, from south to north, the event lane pins, ``clk_core`` and
the intake, the geometry with its four coordinate SRAMs as a 2 x 2 block
(the west column R90 and the east column MXR90, so that both columns face
their pins to the logic between them), then at the middle the four queues and
the merger beside the partition pins, and to the north the readout FIFO,
``clk_rd`` and the ``ro_*`` pins.

Signals route on Metal1 to Metal5 at both levels.

9.3 Frozen outline
------------------

The outlines of both levels are fixed from RTL freeze on. They follow
from the derivations above: the partition's from 52% utilization of the
area left after the SRAMs and their halos, the top's from four partitions
around the spine at about 1.5:1. Coordinates are in each level's own
frame, in um; the core is the area of the standard-cell rows.

==========  ============================  =====================================
Level       Die                           Core
==========  ============================  =====================================
hpb_part    823.68 x 1,512.00             813.12 x 1,496.88, from (5.28, 7.56)
hpb_top     2,097.36 x 3,073.50 (1.465)   2,097.12 x 3,073.14, from (0, 0)
==========  ============================  =====================================

A change of outline needs a reason from a report, a review or a failing
test, as does a change of RTL after freeze.

10. Power grid
==============

The grid of each level is given in the table below.

=========  ===========  ==========  ===============================================
Level      Layer        Direction   Use
=========  ===========  ==========  ===============================================
partition  Metal1       horizontal  Standard-cell rails
partition  Metal5       horizontal  Straps, also across the SRAM Metal4 supply pins
partition  TopMetal1    vertical    Straps, which are the partition supply pins
top        Metal1       horizontal  Standard-cell rails in the spine
top        TopMetal1    vertical    Straps in the spine, also across the SRAMs'
                                    Metal4 supply pins, which run east-west in R90
top        TopMetal2    horizontal  Straps over the whole die (8 um wide, 12 um
                                    apart), joined to the partitions' TopMetal1,
                                    and the supply pins
=========  ===========  ==========  ===============================================

TopMetal2 lines wider than 5 um keep 5 um to a neighbour that runs beside
them for more than 50 um (the kit's TM2.bR), in straps and rings alike.
VDD and VSS straps run side by side across the whole die, so this spacing
applies to every strap pair that is wider than 5 um.

The static IR drop limit of 3% per rail is shared as 1.5% in the partition
and 1.5% in the top, since the drops of the two levels add.

11. Approved cells
==================

Only the yield-approved subset of the installed standard-cell library is
used, at every level. It is derived by script from the kit's Liberty and
only removes cells. The cells removed are given in the table below.

=====================================  ===================================================
Class                                  Cells
=====================================  ===================================================
Four-input gates                       and4, nand4, nor4, or4, a22oi
Five-input AOI                         a221oi
Four-input mux                         mux4
Latches                                dlhq, dlhr, dlhrq, dllr, dllrq, lgcp
Tristate drivers and bus holder        ebufn, einvn, sighold
Shorter delay cells                    dlygate4sd1, dlygate4sd2
=====================================  ===================================================

The clock-gating cell ``sg13g2_slgcp_1`` is the one latch kept. Hold is
fixed with ``sg13g2_dlygate4sd3_1``, the longest delay cell, and buffers.
The list is written by ``scripts/approved_cells.py`` from the installed
Liberty files.

12. Budgets
===========

The cell estimates and the locked ceilings are given in the table below.

==========================  ========  =======
Level                       Estimate  Ceiling
==========================  ========  =======
``hpb_part`` (each copy)    15,000    30,000
``hpb_top`` (own logic)     17,000    34,000
Block in all                77,000    154,000
==========================  ========  =======

``QUEUE_DEPTH`` was set after the first synthesis. At depth 8 the top's own
logic came to 29,491 cells (5,038 flops). Depth 4, the smallest legal
depth, brings it nearest the estimate, and the clinical-spread workload
still runs at 1.94 events per cycle there, so ``QUEUE_DEPTH`` is 4. The
measured sizes are given in the table below. The top is well over its
estimate, mostly in the queues, the readout FIFO (16 entries of 65 bits)
and the dispatch buffer. Its planned size is therefore corrected to about
24,000 cells, which is within the locked ceiling. The partition is near its
estimate.

==========================  ===============  ================  =============
Level                       Synthesis        Without buffers   Placed
==========================  ===============  ================  =============
``hpb_part`` (each copy)    14,663           13,829            17,852
``hpb_top`` (own logic)     23,792           21,610            26,093
==========================  ===============  ================  =============

Hold buffers stay under 10% of the cell area of each level. The SRAM data
and address inputs need about 0.9 ns of hold at the slow corner, about one
delay cell for each pin, which is near 2% of the cell area at each level.

The block accepts two events per cycle, each partition retires one per
cycle, and the sustained rate on the clinical-spread workload of the
Larvikite-HPB interface definition, section 8, must be 1.8 events per cycle
or more.

12.1 Power
----------

Power is the sign-off figure at the testbench run ``test=workload``, in
mode func at the typical corner. The top's figure is the block's, since it
counts each partition at its own run's figure. In release 1.1 the clock
networks took 59.4 mW of the block's 149.45 mW, mostly in trees of
``sg13g2_buf_16`` and in queue entry registers clocked in every cycle. The
targets of release 1.2 are given in the table below.

====================================  ===========  ===========
Figure                                Release 1.1  Release 1.2
====================================  ===========  ===========
Block (``hpb_top`` power)             149.45 mW    at most 128 mW
``hpb_part`` clock network            9.42 mW      at most 6.0 mW
``hpb_top`` clock network             21.77 mW     at most 12.0 mW
Partition register clock spread       0.83 ns      under 0.5 ns
====================================  ===========  ===========

13. Verification
================

13.1 Reference model
--------------------

The reference model (``model/hpb_model.py``, plain Python) takes a stream
of port cycles and returns the readout beats exactly as the interface
definition gives them. It has no timing and starts from the state after
both resets, so reset sequences and dropped records are outside it. Its
unit tests run with ``make model-test``. ``model/gen_cases.py`` writes the
directed cases in ``tests/cases`` from the model, one line for each offered
port cycle and one for each expected beat.

13.2 Testbench
--------------

One self-checking top-level testbench, written from this specification by
an engineer other than the RTL's author, tests all four partitions in
place and is also the partition level's bench. Its planned runs are given
in the table below.

================  ==========================================================
Run               Content
================  ==========================================================
directed          The directed case and the unmeasured TOF case (section 15),
                  every beat compared with the model
workload          Clinical-spread workload, prints ``FIGURE events_per_cycle``
                  and gives the activity for power
lanes             Configuration and frame markers on either lane beside full
                  traffic on the other, with the queues full
frames            Frame ends in a row, frames shorter than the drain time
resets            Each reset alone at its minimum length in mid-tile with
                  ``ro_ready`` high and low, both together from a random
                  state, in every cycle of a FIFO transfer, each followed by
                  an access in the first cycle after the release
backpressure      Random ``ro_ready`` against a full readout
================  ==========================================================

All runs together must finish within 40 seconds. The project's own
readout reset bench (``tb/readout_reset_tb.sv``) adds readout resets with
the record under way ending 17 and 18 beats after the first beat not
taken, dropped tiles followed by a dropped trailer, and 256 drops ahead of
one trailer, on the RTL and on the final netlists.

13.3 Sign-off
-------------

The installed ``signoff`` command judges each level against its locked
limits. Continuous integration runs the model tests, the testbench checks,
the flow through global placement of the partition and the early checks of
every level. The project's own scripts cover what the command does not
measure. They are listed in the table below.

================================  ==============================================
Check                             Limit
================================  ==============================================
Approved cells at every level     0 instances outside the list
Clock tree cells                  only buffers and inverters of drive 4 and up
                                  and the clock gate ``sg13g2_slgcp_1`` on the
                                  ``clk_core`` and ``clk_rd`` networks of each
                                  level and of the hand-off netlist
``clk_core`` insertion delay      5.1 ns, flat across the hierarchy
Hold buffers                      under 10% of cell area, each level
Partition utilization             52% of the area left after SRAMs and halos
IR drop, both levels summed       3% per rail
TopMetal2 spacing                 5 um beside lines wider than 5 um
Scan shift simulation             every chain shifts a pattern end to end
Four-state reset simulation       no control output unknown after reset
Bank clear, RTL and netlist       every word of every bank drains as 0 after a
                                  reset and after a reset in mid-drain
Flat timing at 125 MHz            met at every corner and mode
================================  ==============================================

14. Speed grades
================

The block is built once and signed off at two grades of ``clk_core``, on
the same layout, outline, pins and macro placement. The 118 MHz grade is
the one given in section 4. The 125 MHz grade is faster and keeps every
other clock figure: setup uncertainty 250 ps, hold uncertainty 50 ps, the
5% derate, ``clk_rd`` at 100 MHz and scan shift at 25 MHz. The grades are
given in the table below.

=========  ============  ====================  ============================
Grade      ``clk_core``  Configurations        Power goals
=========  ============  ====================  ============================
118 MHz    8.47 ns       ``hpb_part``,         section 12.1, at 118 MHz
                         ``hpb_top``
125 MHz    8.00 ns       ``hpb_part_125``,     none, reported at 125 MHz
                         ``hpb_top_125``
=========  ============  ====================  ============================

The layout is built against 8.00 ns, and every repair stage of the flow
uses that period. Setup is repaired 0.25 ns past zero on the clock tree and
in the repair rounds on the routed layout, 0.15 ns past zero in the bank
clock stage, and 0.10 ns past zero at global route, where the estimate
reads pessimistic, so that the repair does not stop at zero slack.
The edges on those paths are held by the transition limit of section 14.2.
Every setup path within a tenth of the period at 8.00 ns is listed with its
cells by drive (``make drive-report``).

14.1 Constraints
----------------

One SDC for each level serves both grades. Sign-off gives the grade's
period in the variable ``CORE_PERIOD``, and the flow, which runs without
a mode, uses 8.00 ns. Every figure that follows the period is derived from
it, as given in the table below. The neighbours' figures are absolute, so
the lanes keep 3.4 ns outside and the readout 4.5 ns at both grades.

=========================================  ===================  ========  ========
Figure                                     Rule                 118 MHz   125 MHz
=========================================  ===================  ========  ========
Partition port budget outside              60% of the period    5.08 ns   4.80 ns
Partition port budget inside               40% of the period    3.39 ns   3.20 ns
Scan port delays in func, top              25% of the period    2.12 ns   2.00 ns
Crossing bound between the clocks          shorter period       8.47 ns   8.00 ns
Reset assertion bound                      ``clk_core`` period  8.47 ns   8.00 ns
Lanes outside                              absolute             3.4 ns    3.4 ns
Readout outside                            absolute             4.5 ns    4.5 ns
Data-net transition, every corner          section 14.2         1.0 ns    1.0 ns
=========================================  ===================  ========  ========

14.2 Data-net transition
------------------------

The standard cells are characterised for input transitions up to 2.51 ns,
with table points at 0.64, 1.26 and 2.51 ns, and the bank SRAMs' inputs up
to 1.0 ns. Every net is held to an eighth of the ``clk_core`` period, and to
at most 1.0 ns, at every corner and mode. That is 1.0 ns at both grades,
which keeps every input within the SRAMs' range and away from the sparse
end of the cells' tables. Both SDCs set it on the design, so that sign-off
checks it on every net and the repair stages hold nets to it. The clock
network keeps its own, tighter limits (section 4.2).

14.3 Bank clock lead
--------------------

The read path from a bank's SRAM clock to its read-data capture registers
is a macro arc that repair cannot shorten, so it sets the grade. It is
closed by useful skew. Each pair's gate is fed from an earlier net of the
ungated tree, so that the SRAM clock leads the earliest capture register's
clock, while the register tree keeps its insertion.

The lead is derived from the first clock tree built against 8.00 ns, with
the release 1.2 rule of 0.1 ns, timed at the slow corner with the 5% derate
on estimated wires (run X9, ``make bank-paths``). There the SRAM read
access was 7.09 ns, and the tightest bank (pair 1, bank 0) had a lead of
0.385 ns and a read slack of +0.205 ns. The release 1.2 layout, timed at
8.00 ns, lost 0.435 ns on the same path between its clock tree stage
(-0.012 ns) and sign-off (-0.447 ns), to routing, extraction and the
buffers beside the SRAM's output pins (runs X10 and X8). A sign-off slack
of 0.1 ns therefore needs a tree-stage slack of 0.535 ns, which is 0.33 ns
more than was measured, so the lead must be at least 0.385 + 0.33 = 0.72
ns.

The flow moves each pair's gate towards that lead twice: at the tree stage
onto the earliest net of the register tree that is early enough, and on the
routed layout onto an earlier net through a new buffer, where that clocks
the gate at least 0.1 ns earlier. Pair 0's gate reaches the lead. Pair 1's
gate, on the far end of the register trunk, has no earlier net that gains
it 0.1 ns, and a move onto the trunk's root once clocked it later, so it
stays with a lead of 0.55 ns on bank 0 at the slow corner (``make bank-
clock``, run W14). Its read path keeps +0.24 ns at 8.00 ns in sign-off (run
S17), above the 0.1 ns margin, so the derivation's allowance for routing
was larger than the loss on this layout.

Moving a bank earlier costs every path into it the lead, and lowers its
hold need by the same amount. The paths into the banks are the read address
and enables on port B, and the write address, enables and data on port A,
with the drain and clear controls that select them. Each is listed with
its slack by ``make sram-inputs``, at both grades, and none falls short of
the lead, so no source is duplicated. The layout of the 125 MHz grade is
built afresh, so the hold repair sizes its delay cells to the smaller hold
need from the start: the partition's hold and delay cells take 1.66% of
its cell area (1.94% in release 1.2, ``make hold-share-part``, run W14).

14.4 Registered bank gate enables
---------------------------------

Each bank pair's gate enable is registered one cycle ahead, beside the
gate, because a combinational enable from ``drain_pair`` missed the gate's
early clock by 0.45 ns at 8.00 ns (run X8). The register is loaded with the
union of the accesses that the next cycle may make to the pair, as given in
the table below, so it may open the gate in a cycle without an access,
which the SRAM ignores, but never closes it in a cycle with one.

=====================  ==============================================================
Access in the next     Predicted from
cycle
=====================  ==============================================================
Bin read on port B     A coincidence leaving the M3 stage with the pair's parity,
                       in the tile or not
Write-back on port A   The update in E2 with the pair's parity
Drain read on port B   A drain read issued this cycle, and not the drop count, on
                       the pair that drains next
Zero write on port A   A drain read this cycle on the pair, or the clear
=====================  ==============================================================

The enable registers reset to 1, open, because the 512-cycle clear starts
at the release of ``rst_core_n`` with nothing earlier to predict it. In
this design the clear's first write reaches port A two edges after the
release, by which time the register has already been loaded from the
clear, so the reset value opens only edges without an access. A directed
testbench (``make bank-clear``) starts from random contents in every word of
every bank and checks that all 1,025 words of both pairs drain as 0 after a
reset and after a ``clk_core`` reset in mid-drain, on the RTL and on the
final partition netlist (``make bank-clear-netlist``). It fails on a
histogram whose gate enables leave out the clear.

14.5 RTL changes
----------------

The RTL changes of the 125 MHz grade are listed in the table below, each
with the timing report at 8.00 ns that gave its reason. None changes the
behaviour or cycle count at any port, the scan chains or the partition
boundary.

=================================  ==============================================  ===================================
Change                             Reason, slow corner at 8.00 ns                  Module
=================================  ==============================================  ===================================
Bank pair gate enable registered   ``drain_pair`` to pair 0 gate enable,           ``hpb_histogram``,
a cycle ahead (section 14.4)       -0.453 ns                                       ``hpb_placement_t``
Skid entries loaded whenever free  ``ev0_valid`` to 164 skid entry bits,           ``hpb_slice``
and ready, pushed or not           -0.257 ns
Split and frame-end flags decoded  Skid read pointer to ``slot_outside1``,         ``hpb_intake``
ahead of the skid and stored in    -0.379 ns, and to ``in_ready``, the slot
its header                         flags, ``parity`` and the count
Copy of the skid read pointer for  Same paths, the pointer selecting all 130       ``hpb_slice``
the 17 header bits                 bits
Two copies of the dispatch read    Dispatch read pointer to the queue entry        ``hpb_dispatch``
pointer for the entry data         gate enables, -0.165 ns, selecting a 108-bit
                                   head
=================================  ==============================================  ===================================

Each slack is from the release 1.2 layouts timed at 8.00 ns (run X8). A skid entry is
read only after the push that counts it, so loading the free entry in a
ready cycle without a push changes no output. Each pointer copy resets,
clears and advances with the pointer that it copies and is equal to it in
every cycle. It advances from its own value, so synthesis keeps it apart.

15. Release 1.5
===============

Release 1.5 implements the top again from its RTL, by the flow and
scripts of release 1.3, on the same outline, pins, pin order, floorplan,
power grid and clock plan. The partition's RTL, layout, views and sign-off
are those of release 1.3. The top's RTL differs from release 1.3 in two
modules, as given in the table below.

====================  ======================================================
Module                Change
====================  ======================================================
``hpb_event_decode``  A TOF difference of -4096 is placed as 0 in both
                      orientations (interface definition, section 4.1)
``hpb_merger``        One record at most between the merger and the readout
                      FIFO, and the dropped-record count cleared when its
                      trailer has entered the FIFO whole (section 2.6)
====================  ======================================================

The top-level testbench is locked, and its reference keeps -4096 in
orientation 0 and makes it +4095 in orientation 1. It therefore runs from
a copy that ``tb/hpb_tb.patch`` corrects (``make bench-copy``, into
``build/tb/``). The patch is applied without fuzz, so that it fails if the
bench changes. The directed run reads ``tests/cases/directed_tof_absent``,
the stimulus of the directed case followed by the unmeasured TOF case,
since the bench holds twelve runs at most. The unmeasured TOF case sends
-4096 on both lanes in both orientations in all 16 views, back to back
and beside -4095, +4095, -1 and 0 on the same counter, at two TOF scales,
and just inside and outside a tile edge. ``make cases-check`` holds the
committed cases to the generator's output and to the directed case's
stimulus.

Release 1.4 made the TOF change by an ECO on the routed release 1.3 top.
Its patch set, stage scripts and sign-off configurations stay in
``eco/tof_absent/`` and run at the release 1.4 commit. Neither ``make``
nor continuous integration uses them.
