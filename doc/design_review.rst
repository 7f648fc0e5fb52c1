.. ------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ------------------------------------------------------------------

===========================
Larvikite-HPB design review
===========================

Every fault shown in the reviews of the plan, of the RTL and of the layout
is listed below with its failing case, severity, fix and the test or run
that covers it. The testbench runs named below are run by the sign-off
``bench`` check at both levels, which passes in runs SO4 and SO5, and the model's
unit tests and directed case by ``make test``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 28 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - With a skid buffer on each lane, the lanes drift apart. Both lanes
       are valid in every cycle and a TOF scale word arrives on lane 0 in
       cycle 1, so lane 1 runs one word behind. A frame end on lane 0 in
       cycle 3 then passes the lane 1 coincidence of cycle 2, which is binned
       into the next frame. A configuration word on lane 1 beside a steady
       stream on lane 0 never gets a slot, and the rate falls to 1.0 events
       per cycle.
     - Both lanes are accepted in lockstep, with one ready register and one
       skid buffer of whole port cycles. A cycle with a configuration word is
       split into a lane 0 slot and then a lane 1 slot. Word order is the
       handshake order, lane 0 first.
     - Directed case with configuration and frame markers on either lane
       beside coincidences on the other. Testbench runs ``config`` (two
       seeds) with the same beside full traffic and full queues.
   * - DR-2
     - high
     - The queue entry did not say which end of the line of response is
       which, so the TOF offset had the wrong sign for about half the
       events. In view group 8, crystals (0, 512) and (513, 1023) with equal
       TOF need opposite signs, and one fixed sign places the second event
       0.8 ring radii from its true position.
     - The top sets the orientation bit, (crystal a > crystal b) XOR bit 10
       of the index sum, and negates the TOF difference with saturation
       before the entry is queued.
     - Model unit tests of both pairs and of (100, 300) against (300, 100).
       Directed case with the same lines of response, run by the testbench
       run ``directed``.
   * - DR-3
     - high
     - One synchronizer per reset could not flush both FIFO sides on a reset
       of either domain. The write side's release from a reset released on
       ``clk_rd`` had no timing, and a read side reset alone moved its Gray
       pointer by four bits, so it saw 20 entries in a FIFO of 16. The merger
       went on mid-tile, so the first beat after the reset had no header, and
       ``ro_valid`` fell without a transfer when the core was reset while a
       beat waited.
     - Each reset is synchronized into both domains. Both FIFO sides flush
       together under a handshake, and a presented beat is held until taken.
       A ``clk_core`` reset alone closes the open tile with an abort beat
       carrying ``ro_last``. A ``clk_rd`` reset alone makes the merger drop
       and count the rest of its record and restart at a header. Minimum
       reset lengths are counted in the slower clock.
     - Testbench runs ``reset_core``, ``reset_rd``, ``reset_both`` (two
       seeds) and ``reset_fifo``: each reset alone at its minimum length in
       mid-tile with ``ro_ready`` high and low, both together from a random
       state, and across the cycles of FIFO transfers, each followed by an
       access in the first cycle after the release. The flush no longer
       resets any flop from the other domain (see DR-9). The sign-off
       crossing check passes at both levels in run SO3.
   * - DR-4
     - medium
     - Frame counts were lost when frame ends queued behind a drain. Frame N
       ends, and a frame N+1 of 52 cycles ends while partition 3 still
       drains frame N. The single snapshot register is overwritten, so
       trailer N carries the counts of frame N+1. The 50-bit queue entry has
       no room for the counts.
     - The top takes a snapshot of its counts at each frame end and holds a
       later frame end at the intake while the previous trailer is pending.
     - Model unit tests of the trailer counts. Directed case with three
       frame ends within 10 cycles of a full frame's end. Testbench run
       ``frames``.
   * - DR-5
     - medium
     - At the planned 850 x 1,540 um the partition is near 41% utilization
       for 15,000 cells (208,000 to 247,000 um2 of cells in 555,000 um2),
       and shortening it alone turns the top to about 1.35:1.
     - The outline is derived from the first synthesis's cell area at 52%,
       by narrowing the placement column first and the height second, so the
       top stays near 1.5:1 (partition near 800 x 1,510 um).
     - The outline derived from the first synthesis, 806.4 x 1,512 um,
       and 823.68 x 1,512 um once each unit got its own placement region
       (a 17 um wider column); 51.8% placed utilization from the project's
       floorplan check (flows of commits 44701ea and 6baed0e). The outline
       is frozen (specification, section 9.3), and the locked goal on the
       die area passes at both levels in run SO3, with 50.5% placed
       utilization from the floorplan check in the same run.
   * - DR-6
     - medium
     - The spine could not hold the geometry SRAMs south of the south
       partitions' queues. The 1P macro with halos is 456.64 um wide, more
       than the 440 um spine, and four of them in R90 make a block 913 um
       tall, while the south queues had to sit near y = 620 to 960 um.
     - The south partitions are mirrored (MX and R180), so all partition
       pins meet at the middle of the die. The queues and the merger sit
       there, the geometry with its SRAMs in R90 as a 2 x 2 block lies
       between the intake and the middle, and the FIFO lies to the north.
     - Floorplan check of the placed top (pin sides, macro orientation,
       channels: 39 items pass). Placed timing at slow with ideal clocks
       (flow of commit 75420ec): geometry to dispatch +3.88 ns, merger to
       beat slice +4.63 ns, beat slice to FIFO +2.63 ns. The floorplan
       check runs in ``make test``, and the routed top meets timing at
       sign-off in run SO3.
   * - DR-7
     - high
     - A tile used to end on its last data beat, and every data beat uses
       all 64 bits for four counters. The DMA has taken the header and 127
       data beats when ``rst_core_n`` pulses alone and the last data beat is
       flushed. The abort beat then arrives as beat 129 with ``ro_last``,
       exactly where a complete tile ends, and the DMA accepts a full tile
       whose last four counters are the abort pattern. A trailer of five
       count beats had the same hole when the reset came after its fourth
       beat.
     - Every record ends with a status beat (tiles after their 128 data
       beats, trailers after their four count beats), carrying ``ro_last``
       and a complete or aborted bit. A ``ro_last`` before the full length
       also marks the record as aborted.
     - Model unit tests of the record layout. Directed case, every record
       compared beat by beat. Testbench run ``reset_core`` with the reset
       while tile beats 127, 128 and 129 and trailer beats 4 and 5 are
       presented: an abort beat must follow exactly when the record is
       still open.
   * - DR-8
     - medium
     - A frame start inside an open frame, and a frame end with no frame
       open, had no defined result. A repeated frame start could swap the
       banks and split the frame's events between two frames, and a stray
       frame end could send an empty frame and shift every later frame
       number.
     - Both are discarded and counted as discarded frame markers, with no
       bank swap, tiles or trailer. The open frame keeps its events.
     - Model unit tests of both markers. Directed case with both, and
       testbench run ``frames``.
   * - DR-9
     - high
     - The readout FIFO's flush reset the read pointer asynchronously from
       the core reset while the ``ro_*`` registers, reset only by the
       readout reset, went on loading from logic that the pointer drives. A
       core reset near a ``clk_rd`` edge could leave ``ro_valid`` or
       ``ro_data`` metastable or load a wrong beat. A reset of one side also
       moved its Gray pointer to 0 at once, and the other side could sample
       the jump for a cycle before it entered the flush.
     - Each flop is reset only by its own domain's synchronizer. The other
       domain's reset arrives as a flag through a two-flop synchronizer, and
       the flush is a request and acknowledge handshake in which a pointer
       moves only while the other side is stopped.
     - The testbench ``tb/reset_phase_tb.sv`` (``make reset-phase``,
       seed 1) runs the readout FIFO with its reset and flag
       synchronizers and the beat slice. It placed 802 ``rst_core_n``
       resets, each at its own offset after a ``clk_rd`` edge, and 802
       ``rst_rd_n`` resets, each at its own offset after a ``clk_core``
       edge. The first half alternate and the rest are drawn at random,
       and 802 are at the 40 ns minimum. The offsets step through each
       period by 12.5 ps and 10.6 ps, include the edge itself and 1 ps
       either side of it, and hit every hundredth of both periods. Of
       32,623 beats written, 16,512 were read in order and checked with
       no doubled or corrupted beat, the other 16,111 were lost only to
       flushes, and 709 abort beats closed open records. No error was
       found. ``make test-reset-phase`` shows the testbench failing on a
       FIFO whose read side skips its pointer clear. Resets of both
       domains that overlap are not placed. Testbench reset runs.
   * - DR-10
     - high
     - The top's tree balanced its registers to the longest clock path in
       the partition's timing view (1.779 ns at slow), not to the
       partition registers it exchanges data with (about 1.2 ns). The
       top's registers came 0.75 ns after the partitions' port registers,
       and flat timing, whose lane budgets count from the mean arrival
       over every register, missed hold at the lane inputs by 0.166 ns.
       The specification also counted the port budgets from the block pin,
       while the constraints count them from the mean register arrival.
     - The partition's views give the mean arrival at its port registers
       as their clock tree path, and the top balances to it. The
       specification (sections 4.1 and 8.1) and the integration notes
       state the reference of the port budgets and the measured arrivals.
     - Own check ``make flat-timing`` at slow and fast in both modes, and
       the insertion-delay check, in run SO3.
   * - DR-11
     - medium
     - Pair 0's clock gate found no early enough tree net at the tree
       stage, so both of its banks were clocked 0.046 to 0.080 ns after
       their earliest read-data capture register at every corner, against
       the specification (section 2.4).
     - A stage on the routed partition feeds that gate from the ungated
       tree through a buffer and repairs the gate's enable path.
     - Own check ``make bank-clock`` at slow, typical and fast, in run
       SO3, and its failure test on a late bank clock.
   * - DR-12
     - high
     - The hand-off Liberty views were optimistic against flat timing: at
       the top, lane inputs by 0.215 ns in setup and 0.197 ns in hold at
       slow, and in shift the scan outputs by 1.905 ns; at the partition,
       the drain and queue inputs by up to 0.179 ns in hold.
       ``write_timing_model`` drops the SDC's derates from its setup and
       hold values and starts the internal clock paths from an ideal edge,
       and the views were written in one mode only. Of the 1.905 ns, 1.715
       ns came from the flat reference itself, which counted every
       partition wire twice under the hand-off SDC.
     - Views per mode and corner, each written in a session of its own from
       the sign-off netlist and parasitics, the top's from the flat
       netlists of both levels. Every port's setup, hold and
       clock-to-output value is corrected by the block's slack less the raw
       view's, measured under the hand-off SDC, and the corrections are
       delivered with the views. The flat reference reads each partition's
       parasitics once.
     - ``make compare-views`` at slow, typical and fast in func and shift,
       which fails on a view more than 5 ps optimistic, in run SO4, and
       ``make test-compare-views`` on a lowered setup value and on doubled
       partition wires. From release 1.2 the views carry setup and hold
       over the input transition, and the comparison also runs at twice
       the load and twice the input transition, where no correction is
       measured (run SO5).
   * - DR-13
     - medium
     - Three bank inputs and one ``nand3`` input of the released partition
       ran a long Metal2 or Metal3 wire into their gate while the driver
       joined only on the layer above, so during the lower layers' etch the
       gates saw the wire with no diffusion joined. ``check_antennas`` read
       ratios of up to 199.4 against 200, and the kit's deck as installed
       passes such a net because it counts a driver that only a higher
       metal joins. The finding came from a stricter copy of the kit's
       deck, which is not part of the project.
     - A metal-only stage on the release database routes the four nets
       again with a Metal4 jumper next to each bank pin and a Metal5 run to
       the ``nand3`` input. Its own sign-off configuration freezes cells,
       fill, netlist, pins, outline, clock tree and the top metals. The
       kit's antenna deck runs in every sign-off run. Release 1.2 retires
       the stage, since its routes are new and the flow repairs them with
       a 10% ratio margin (DR-18).
     - Sign-off of the repaired partition (``frozen``, ``drc`` item
       ``own/antenna``), the top's ``drc`` on the merged GDS, and own check
       ``make antenna-margin`` (10% below every required ratio), which
       fails on the release database, in run SO4.
   * - DR-14
     - low
     - The worst-path excerpts under ``runs/excerpts`` showed the first
       path of each report, the reset recovery and removal group, rather
       than the paths behind the signed-off setup and hold figures.
     - ``scripts/report_excerpts.py`` takes the worst setup and hold path
       over every mode and corner of each level's sign-off run and of the
       flat run, names its path group, and fails unless its slack equals
       the run's figure.
     - ``make excerpts`` in run SO4, and ``make test-excerpts`` on a run
       missing the worst path's report and on a changed figure.
   * - DR-15
     - medium
     - A frame end or TOF scale entry is written into all four queues in
       the same cycle. Entry gate enables built as two write ports, after
       the rule of at most two events a cycle, would leave queues 2 and 3
       without the frame end, so their partitions never swap or drain, the
       trailer stays pending and the lanes stall for good.
     - Each queue entry has its own gate, enabled in exactly the cycle that
       writes it by either dispatch port, so up to four gates, one in each
       queue, open together.
     - The testbench runs ``frames`` and ``config`` (two seeds) on the RTL
       and on both levels' final netlists, and the directed bench
       ``gating_tb`` (``full_queue``, ``near_full``) with frame ends beside
       a full queue and the entry gate assertions, run at the top as an
       extra bench and by ``make gating`` (``make test-gating`` fails on a
       queue gate that drops frame ends), in run SO5.
   * - DR-16
     - medium
     - The partition's clock power target could not be met by the tree
       alone. A tree of ``sg13g2_buf_4`` in place of ``sg13g2_buf_16``
       leaves about 5.8 mW against a planned 5.5 mW.
     - The target is 6.0 mW. The partition's intake FIFO entries (loaded in
       10.9% of the workload's cycles) and drain buffer entries (1.1%) get a
       gate each, and the tree drops the builder's dummy loads.
     - Sign-off ``clock_power_mw`` at both levels against release 1.1, with
       the tree cells by size (``make power-breakdown``), in run SO5.
   * - DR-17
     - low
     - The register clock spread had no defined measurement. Sign-off's
       skew figure counts other pins, so a good tree could fail the row,
       and the 0.8 ns baseline depended on which pins were counted.
     - The spread is the latest less the earliest late arrival at the
       partition's register clock pins, SRAM pins excluded, at slow with
       the 5% derate on the final layout.
     - ``make clock-spread``, which reads 0.825 ns on release 1.1 and fails
       on registers clocked 0.6 ns late (``make test-clock-spread``): 0.517
       ns in run SO5, before the routed partition's last stage put a
       buffer ahead of the earliest registers' branch, and 0.391 ns in run
       SO7.
   * - DR-18
     - medium
     - Nets that cross a partition edge would have no antenna ratio at the
       top if the partition's abstract carried no antenna areas, and
       retiring the named-net repair would leave them unchecked.
     - None in the design. The partition's LEF pins carry the gate and
       diffusion areas behind them, so the top's check computes these
       ratios, and the kit's deck runs on the merged GDS. The flow's
       repair with a ratio margin left nets within 1% of a cumulative-area
       ratio, so a last stage at each level puts a diode beside every gate
       pin within 10% of a required ratio.
     - ``make antenna-margin`` over every net at both levels, the ``q_*``,
       ``dr_*``, clock and reset nets among them, which fails on a LEF pin
       without gate area (``make test-antenna-margin``), and sign-off
       ``drc`` item ``own/antenna`` on the merged top GDS, in runs SO5
       (11 partition and 15 top nets above 90%) and SO7 (none).
   * - DR-19
     - medium
     - The SRAM clock lead was sized from the read path's release 1.1
       slack (+0.096 ns), but release 1.2 changed the SRAM clock slew on
       which the access depends, and its only signed-off bound was the
       partition's worst +0.017 ns. At 8.00 ns the release 1.2 layout
       misses the read path by 0.447 ns.
     - The lead is derived from the first clock tree built at 8.00 ns,
       with the 5% derate and a 0.1 ns margin, as 0.72 ns (specification,
       section 14.3), and the flow builds the bank clocks towards it.
     - Sign-off setup at slow in ``hpb_part_125`` on the read-data capture
       registers (``make sram-inputs``), and the leads at every corner
       from ``make bank-clock``, in runs S17 and W14 on the working build and
       in the release run SO8.
   * - DR-20
     - medium
     - Paying the lead by delaying registers fails a kept target: the
       capture and write-data registers would spread the register clocks
       past 0.5 ns, the capture registers alone would take the time from
       the E3 increment, and the whole tree would use more than the
       insertion reserve. Moving the banks earlier instead costs every
       SRAM input path the lead.
     - The lead is built on the SRAM side: each pair's gate is fed from an
       earlier net of the ungated tree, and the register tree keeps its
       insertion. Every SRAM input path is listed with its slack, and
       none fell short, so no source was duplicated.
     - ``make sram-inputs`` at both grades, sign-off setup and hold at both
       grades, ``make clock-spread`` and the hold-buffer share, in runs
       S16, S17 and W14 and in the release run SO8.
   * - DR-21
     - medium
     - A bank gate enable registered a cycle early could be wrong in the
       first cycle after ``rst_core_n`` is released, because the 512-cycle
       clear starts there with nothing to predict it. An enable that reset
       closed there would lose the clear of word 0 in every bank.
     - The registered enables reset open (specification, section 14.4).
       In this design the clear's first write comes two edges after the
       release, when the register has already been loaded from the clear,
       so the reset value opens only edges without an access.
     - ``make bank-clear`` on the RTL and ``make bank-clear-netlist`` on the
       final partition netlist, from random SRAM contents, after a reset
       and after a reset in mid-drain, which fails on enables that leave
       out the clear (``make test-bank-clear``), in run W14 and in the
       release run SO8. The test
       cannot tell a reset value of 0 from 1. A checker bound into the
       histogram (``make survivors``) requires every pair clock edge to
       have a possible access, and fails on the enable's clear term stuck
       at 1 (``make test-survivors``).
   * - DR-22
     - low
     - The planned power recovery, gating the readout FIFO entries if the
       top's clock goal at 118 MHz were missed, is an RTL change with a
       power report as its reason, which the freeze rule (timing reports
       only) did not allow.
     - The freeze is lifted also for the readout FIFO's entry gating, if
       the 1.3 power figure calls for it.
     - Sign-off ``clock_power_mw`` at ``hpb_top``: 11.01 mW of 12.0 mW at
       118 MHz in run S18 and in the release run SO8, so the FIFO entries stay
       ungated.
   * - DR-23
     - medium
     - Copying the whole fan-in cones of ``s2_tof0`` and ``s2_tof1`` into
       the routed top takes in logic that other paths share: the skid's
       head selection and read pointer and the crystal comparator and sum
       of the view group. The copy duplicates that logic and loads the skid
       read pointer, the top's worst path in release 1.2, behind locked
       drivers that a repair of new cells cannot mend at 8.00 ns.
     - The ECO adds only the difference (specification, section 15.2): a
       -4096 detect on each lane's raw TOF field and a zero force on each
       bit of the decode's TOF output at its register, tapping existing
       nets, 40 cells in all.
     - Sign-off ``equiv`` of the ECO netlist with the resynthesised patched
       RTL, the ``frozen`` figures and setup at both grades at
       ``hpb_top_eco`` and ``hpb_top_eco_125``, in run Y3 and in the
       release run SO9.
   * - DR-24
     - high
     - The new cells come unbuffered from the netlist step, mostly at drive
       1, in free sites with long wires. Repaired for setup and hold alone,
       or for slew on nets without parasitics, the detect's nets reached a
       transition of 1.13 ns at slow, over the 1.0 ns data-net limit (run
       Y1).
     - Slew, capacitance and fanout are repaired on every new net and every
       existing net that gained loads, on parasitics estimated from the
       placement and with a 40% margin, before setup and hold, with every
       kept cell and every other net held.
     - Sign-off ``electrical`` at ``hpb_top_eco`` and ``hpb_top_eco_125``
       and ``make drive-report-eco``, in run Y3 and in the release run SO9.
   * - DR-25
     - medium
     - Rerouting only the nets whose pins changed leaves shorts where a new
       cell sits under Metal1 or Metal2 wires of unrelated nets that cross
       the free sites, and DRC and LVS have no waiver on IHP.
     - The ECO also strips the wires of every net with a Metal1 or Metal2
       shape within 0.3 um of a new cell, and counts those nets among the
       rerouted ones.
     - Sign-off ``drc``, ``lvs`` and the ``nets_rerouted`` goal at both ECO
       configurations, in run Y3 and in the release run SO9.
   * - DR-26
     - medium
     - An ECO that ends at GDS while the hand-off stays built from the
       release 1.3 database gives chip integration a netlist without the
       new cells, which fails chip LVS, or the old function in the GDS.
     - The ECO's final database is the source of the release 1.4 top
       hand-off: netlist, SPEF at every corner, GDS, LEF, timing views and
       the approved-list report.
     - ``make handoff-eco`` and the approved-cell count on its netlist in
       the release run SO9.
   * - DR-27
     - low
     - Size goals set from the patched RTL's synthesis bound nothing
       useful: the removed cells would include swept repair and hold cells
       of the release database, the added ones repair cells and diodes,
       the rerouted nets depend on placement, and fill would swamp the
       added count.
     - The goals come from the ECO's netlist step on the release 1.3
       database, with a stated allowance for repair cells and rerouted
       neighbours, and fill left out (specification, section 15.3).
     - The ``frozen`` figures at both ECO configurations against their
       goals, in run Y3 and in the release run SO9.
   * - DR-28
     - high
     - The merger starts the next record as soon as its output register is
       free, while the last beats of the record before are still in that
       register or in the beat slice. A readout reset then finds two
       records open, drops and counts both, and loses a whole tile: with
       ``ro_ready`` low, when the record under way ends 17 or 18 beats
       after the first beat not taken, and during free streaming near the
       end of a tile. The count was also cleared when a trailer started,
       so a trailer dropped at a readout reset lost the count it carried.
     - A record starts only once the record before it has entered the
       FIFO whole, and the count is cleared only when the trailer that
       carries it has (specification, section 2.6).
     - ``readout_reset_tb`` runs ``slice_17``, ``slice_18``,
       ``dropped_trailer`` and ``saturation`` on the RTL, as an extra bench
       of the top configurations and on the final netlists (``make
       readout-reset-netlist``); ``make test-readout-reset`` shows each
       failing on the merger before the fix.
   * - DR-29
     - medium
     - Nothing checks the cell rule of the clock trees. The approved-cell
       counts hold only the approved list, which also has drive-1 and
       drive-2 buffers and inverters, and the tree census keeps only tree
       instances already of the tree sizes, so a drive-1 buffer or a delay
       cell put on a clock net by a repair stage would pass every check.
     - An own check walks each clock network of the final netlists and of
       the hand-off netlists from ``clk_core`` and ``clk_rd`` to its sinks
       and fails on any cell other than the tree buffers and inverters and
       ``sg13g2_slgcp_1``.
     - ``make clock-cells`` (a ``make signoff`` step), the clock-tree line
       of the hand-off's approved-cell reports, and ``make
       test-clock-cells`` in CI.
