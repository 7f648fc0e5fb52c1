.. ------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration of hpb_top
.. ------------------------------------------------------------------

=================================
Larvikite-HPB integration notes
=================================

1. Block
========

``hpb_top`` is a hard macro of 2,097.36 x 3,073.50 um, taller than wide;
the outline is fixed from RTL freeze on (specification, section 9.3). The event lanes and
``clk_core`` enter on the south edge, and the readout stream and ``clk_rd``
leave on the north edge. Its supply pins are TopMetal2 straps, and its
signals use Metal1 to Metal5. The ports and their
protocol are defined in the Larvikite-HPB interface definition, sections 2
to 6.

2. Hand-off views
=================

The views delivered for each level are listed in the table below, with
the file that ``make signoff`` builds for each under ``build/``. The
partition views are needed only to re-time or re-verify the top flat.

==========================  ======================================  ======================================
View                        hpb_top                                 hpb_part
==========================  ======================================  ======================================
GDS                         ``hpb_top/6_final.gds``, with the       ``hpb_part/6_final.gds``
                            partitions and SRAMs merged in
LEF abstract                ``hpb_top/views/hpb_top.lef``           ``hpb_part/views/hpb_part.lef``
Liberty timing model        ``hpb_top/views/hpb_top_CORNER.lib``    ``hpb_part/views/hpb_part_CORNER.lib``
Gate-level netlist          ``hpb_top/6_final.v``                   ``hpb_part/6_final.v``
SPEF                        ``hpb_top/6_final_CORNER.spef``         ``hpb_part/6_final_CORNER.spef``
SDC                         ``flow/constraints/hpb_top.sdc``        ``flow/constraints/hpb_part.sdc``
Approved-cell report        ``make count-final``                    ``make count-final``
==========================  ======================================  ======================================

CORNER is ``slow`` (1.08 V, 125 C), ``typ`` (1.2 V, 25 C) or ``fast``
(1.32 V, -40 C). Each Liberty view is written in a session that holds its
own corner alone, from the final database with the clocks propagated
through the built trees and the extracted parasitics of that corner (the
kit's nominal extraction, its capacitance taken 1.12 times at slow and
0.88 times at fast). The SDC holds both modes, chosen by ``SIGNOFF_MODE``
(``func`` or ``shift``).

3. Clocks and resets
====================

The clocks and resets that the chip supplies are given in the table below.

================  ==========  =========================================================
Pin               Edge        Requirement
================  ==========  =========================================================
``clk_core``      south       118 MHz (8.47 ns), 40 ns in scan shift
``clk_rd``        north       100 MHz (10.0 ns) from the DMA side, asynchronous to
                              ``clk_core``, 40 ns in scan shift
``rst_core_n``    south       active low, asynchronous, at least 40 ns with both
                              clocks running
``rst_rd_n``      north       active low, asynchronous, at least 40 ns with both
                              clocks running
================  ==========  =========================================================

The block synchronizes each reset into both of its clock domains itself, so
the chip may drive either reset from any domain. ``test_mode`` bypasses the
reset synchronizers, and ``scan_en`` opens every clock gate.

3.1 Insertion delay
-------------------

``clk_core`` reaches every flop and every SRAM clock pin of the block within
5.1 ns of the ``clk_core`` pin at the slow corner, through both levels. The
chip balances the ``clk_core`` sinks of its neighbours to the same 5.1 ns.
The figure is measured in a flat timing run of both levels.

4. Port timing
==============

The block meets the external budgets of the Larvikite-HPB specification,
section 8.1, at every corner. The chip must present its inputs and take the
outputs within the same budgets, measured from the clock at the block pin.
No output depends combinationally on an input.

5. Reset and start-up
=====================

After power-up, and after every ``rst_core_n``, the host follows the
sequence below.

1. Assert both resets together for at least 40 ns with both clocks running,
   then release them. ``rst_core_n`` may also be pulsed alone.
2. Wait until ``ev0_ready`` is high. The partitions first clear their
   histogram banks, which takes at most 530 ``clk_core`` cycles.
3. Load all 256 coordinate entries. The coordinate table has no reset
   value, and the block does not clear it.
4. Write every setting that differs from its reset value: the view table,
   the TOF scale and the slab window.
5. Send the first frame start.

A ``rst_core_n`` loses the open frame and any frame still pending. When
it comes alone and a record is open on ``ro_*``, the DMA then receives an
abort beat that ends the record. A ``rst_rd_n`` alone keeps the settings,
the coordinate table and the binning. The record that was being written into the readout FIFO is
dropped and counted in the next trailer, and readout resumes at the next
record's header. The DMA must discard every record that ends early or whose
status beat has its aborted bit set.

6. Scan
=======

The block has 12 scan chains with muxed scan flops, listed in the
Larvikite-HPB specification, section 7. Chains 0 to 10 shift on
``clk_core`` and chain 11 on ``clk_rd``, at 25 MHz. In shift both
``scan_en`` and ``test_mode`` are held high, and in functional operation
both are held low. The scan inputs and outputs have 25% of the shift period
outside the block. Chain lengths are given in the scan report of the
hand-off netlist.

7. Power
========

The supply pins are horizontal TopMetal2 straps across the whole block. The
block uses 1.5% of supply drop inside each level, so 3% in all from its
TopMetal2 pins to any cell. The chip grid must connect to every TopMetal2
strap and keep 5 um from any TopMetal2 line of the block that is wider than
5 um where they run side by side for more than 50 um.
