.. ------------------------------------------------------------------
.. so4_release.rst
.. Release 1.1: antenna repair, hand-off views, run SO4
.. ------------------------------------------------------------------

Release 1.1: antenna repair, hand-off views, run SO4
====================================================

Release 1.1 keeps the RTL and the release 1.0 databases of both levels.
It repairs four partition nets for antennas by a metal-only stage on the
release database, delivers hand-off Liberty views that are never
optimistic against flat timing, runs the kit's antenna deck in every
sign-off run, and cuts the worst-path excerpts from the paths behind the
signed-off figures. Run SO4 is ``make signoff`` from a clean checkout of
the release commit.

Run SO4
-------

The repository was cloned into a new folder at commit a2471c9, ``build/``
linked to an empty folder under /var/cache, and ``make signoff
SIGNOFF_CORES=8 SIGNOFF_RUN=SO4`` run in one piece with an empty HOME and
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set. It
ended with ``make signoff: every step passed`` after 125 min 27 s. The
machine also ran a CI run and the rehearsal SO4b for part of that time.
The wall time of each step is given in the table below, from the lines
that ``make signoff`` and ``flow/stage.sh`` print.

=================================  ==========
Step or stage                      SO4 (s)
=================================  ==========
Partition, synthesis to placement  48
Partition, clock tree and repair   35
Partition, global route            107
Partition, detailed route          1,684
Partition, three repair rounds     988
Partition, bank output buffers     234
Partition, bank clocks             445
Partition, final and GDS           18
Sign-off, ``hpb_part``             259
Antenna repair                     124
Repaired partition, GDS            5
Sign-off, ``hpb_part_eco``         252
Partition views, both databases    38
Top, stages to GDS                 1,719
Top, merged GDS and views          52
Sign-off, ``hpb_top``              703
Own checks                         266
Hand-off                           357
View comparison                    191
=================================  ==========

The three sign-off runs, all with ``--release`` and nothing in
``signoff/pending``, ended as follows::

    SIGNOFF PASS hpb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpb_part_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpb_top: 31 passed; not applicable: frozen, rebuilt, faults

The kit's antenna deck (``drc`` item ``own/antenna``, 31 rules) reported
nothing on any of the three GDS files. Every figure of
``runs/signoff.csv`` (runs S8, S10 and S11) was met within its last
printed digit, and the ``record`` check passed at each run. The final
netlists and DEF files of both levels and of the repair have the same
SHA-256 sums as in the working build (runs E1, S10, S11) and in SO4b, and
the release databases the same as in SO3.

The own checks gave the results in the table below.

=====================================  =====================================
Check                                  Result
=====================================  =====================================
Flat timing, slow, func                setup +0.083 ns, hold +0.201 ns
Flat timing, slow, shift               setup +3.305 ns, hold +0.202 ns
Flat timing, fast, func                setup +3.267 ns, hold +0.060 ns
Flat timing, fast, shift               setup +6.522 ns, hold +0.060 ns
Insertion delay, flat, slow            1.839 to 3.150 ns, 0 over 5.1 ns
Hold share                             1.00% partition, 1.01% top
Partition floorplan                    every target met
Bank clocks                            lead 0.033 ns or more at every corner
Antenna margin, repaired nets          PASS, 10% on every layer
IR sum                                 VDD 0.293%, VSS 0.304%
TopMetal2 spacing                      no pair under 5 um at either level
Scan shift, final netlists             12 chains, 0 errors
Four-state reset simulation            0 unknown samples
Approved cells                         0 outside the list at both levels
=====================================  =====================================

``make handoff`` built both levels from the repaired partition. Its
checks passed (GDS against netlists, netlists against sign-off's, SDC
within 5 ps of the project's, 0 of 273,127 standard-cell instances
outside the approved list). ``make compare-views`` passed on 145 timed
rows, with no port more than 0.05 ps optimistic. The manifest of
``build/handoff/hpb_top/`` is given in the table below (SHA-256 shortened
to 12 digits). ``build/handoff/hpb_part/`` holds the same kinds of file,
its database, GDS, views and parasitics from ``build/hpb_part_eco/`` and
``build/signoff/hpb_part_eco.full/``.

===============================  ===========  ============  ==================================
File                             Bytes        SHA-256       Source
===============================  ===========  ============  ==================================
hpb_top.gds                      58,694,492   1e791ab9ebe6  ``build/hpb_top_eco/6_final.gds``
hpb_top.lef                      63,048       6e4cea03e624  ``build/hpb_top/views``
hpb_top_func_slow.lib            168,573      cda6f39eb55f  ``scripts/handoff_liberty.py``
hpb_top_func_typ.lib             168,567      26e10b12ccdf  ``scripts/handoff_liberty.py``
hpb_top_func_fast.lib            168,573      ae673bb941e8  ``scripts/handoff_liberty.py``
hpb_top_shift_slow.lib           168,653      a312da413ba8  ``scripts/handoff_liberty.py``
hpb_top_shift_typ.lib            168,647      ba0870bcf35e  ``scripts/handoff_liberty.py``
hpb_top_shift_fast.lib           168,653      43a783c461c0  ``scripts/handoff_liberty.py``
hpb_top_liberty_corrections.txt  493,378      9598240d4f18  ``scripts/handoff_liberty.py``
hpb_top.v                        3,517,367    9cb8b1147758  ``build/hpb_top/6_final.odb``
hpb_top_physical.v               5,768,631    01353d5a163e  ``build/hpb_top/6_final.odb``
hpb_top_pg.v                     8,141,633    cfefacd484e7  ``build/hpb_top/6_final.odb``
hpb_top_slow.spef                30,773,530   69b90362e3ee  sign-off parasitics
hpb_top_typ.spef                 30,773,527   192479ee5b2a  sign-off parasitics
hpb_top_fast.spef                30,773,530   e8b3d01abce1  sign-off parasitics
hpb_top_func.sdc                 7,757        8345a3fcace9  ``flow/constraints/hpb_top.sdc``
hpb_top_shift.sdc                7,765        872b63a20a0f  ``flow/constraints/hpb_top.sdc``
hpb_top_cells.txt                5,629        ac9e2282ae71  ``hpb_top_physical.v``
all_levels_cells.txt             7,535        c8cca5558e2f  both physical netlists
===============================  ===========  ============  ==================================

Antenna repair (runs E1, S10)
-----------------------------

A stricter copy of the kit's antenna deck, which is not part of the
project, found eight gates on four partition nets at cumulative ratios of
200.1 to 217.7 against 200 in the release 1.0 GDS. Three of the nets run
on Metal2 into a bank input and join their driver through a short Metal3
jog at the driver. The fourth, ``u_histogram/_0705_``, runs 230 um on
Metal3 into a ``nand3`` input and joins its driver through Metal4. The
flow's ``check_antennas`` read the same nets at up to 199.4 against 200.

Rerouting the four nets on their old guides gave the same jogs, since the
router picks the driver's access on the layer above. Guides with a Metal4
jumper over the two gcells next to each bank pin were followed, and the
bank inputs' ratios fell under 10. For the ``nand3`` input the router
kept a Metal4 step at the driver even with a Metal2 guide there, and it
also ignored a Metal4 riser at the gate. A Metal5 run in the driver's row
with a Metal4 drop to the gate was followed. ``flow/scripts/antenna_eco_part.tcl``
(``make antenna-part``) applies both patterns in one detailed route on
the release database and stops if any instance changed.

The ratios as ``check_antennas`` computes them are given in the table
below (``make antenna-margin`` before and after, highest ratio against
the 200 allowed where no diffusion is joined).

=====================================================  =================  =================
Net                                                    Release 1.0        Repaired
=====================================================  =================  =================
``u_histogram/g_pair[1].g_bank[1].u_ram/net2746``      188.7 (Metal2)     4.7 (Metal3)
``u_histogram/g_pair[0].g_bank[0].u_ram/net2640``      144.8 (Metal2)     1.8 (Metal3)
``u_histogram/g_pair[0].g_bank[0].u_ram/net2636``      142.0 (Metal2)     9.3 (Metal3)
``u_histogram/_0705_``                                 199.4 (Metal3)     24.7 (Metal4)
=====================================================  =================  =================

The repair took 124 s in SO4, the detailed route ending with 0 violations.
Timing in the stage's own extracted report is unchanged (setup +0.059 ns,
hold +0.061 ns), and the netlist and LEF are the release's byte for byte.
Sign-off of the repaired partition (``signoff/hpb_part_eco.toml``, run
S10) reads::

    PASS  frozen       11 of 11 items passed
    PASS  drc          4 of 4 items passed            (own/antenna: 31 rules ran)
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

The same stricter copy of the deck reports no gate in the repaired GDS.
``check_antennas`` still reads 17 other partition nets above 90% of a
required ratio (the highest 198.8 against 200, ``u_histogram/net6862`` on
Metal4). They pass every antenna check that was run and were not
repaired.

Hand-off views
--------------

The release 1.0 views were optimistic against flat timing by up to
0.215 ns at the inputs and 1.905 ns at the top's scan outputs in shift
mode. ``write_timing_model`` drops the SDC's derates from its setup and
hold values, and the views were written without the clock pin's driving
cell, so their internal clock paths start from an ideal edge. Splitting
the two with every derate set to 1.0 gave, at the top's ``ev1_valid`` at
slow, +0.28 ns setup and +0.15 ns hold from the derates and -0.063 and
+0.063 ns from the clock slew. The views had also been written in the
flow's mode only, with ``scan_en`` free, and the top's through the
partition's flow views.

Of the 1.905 ns at the scan outputs, 1.715 ns came from the flat
reference. ``scripts/flat_timing.tcl`` reads each partition's parasitics
before and after the SDC, and OpenSTA merges the second read into the
first unless the design is timed in between. The project SDC times it
inside ``at_mean_arrival``, so the own checks were not affected, but under
the hand-off SDC ``u_part0`` carried 379.8 pF of wire against 189.9 pF in
its SPEF. The comparison now reads ``scripts/time_once.sdc`` after the
SDC and checks each partition's wire capacitance against its SPEF.

The hand-off views are now written per mode and corner, each in a session
of its own from the sign-off netlist and parasitics, the top's from the
flat netlists, and corrected port by port by the block's slack less the
raw view's under the hand-off SDC (``scripts/handoff_liberty.py``). The
corrections reach 0.24 ns at slow and are delivered with the views. The
flow's own views, which the top was built on, are unchanged.

Worst paths
-----------

``make excerpts`` in SO4 cut the worst setup and hold path of each level from
its sign-off run and of flat timing into ``runs/excerpts/``, each checked
against the run's figure. The paths are summarized in the table below.

=========  ======  ==========  ============  ========================================================
Run        Check   Slack (ns)  Mode, corner  Path
=========  ======  ==========  ============  ========================================================
Partition  setup   +0.0833     func, slow    ``drain_pair`` to the enable of pair 0's clock gate
Partition  hold    +0.0607     func, fast    ``rst_core_n`` to ``reset_release`` (removal)
Top        setup   +0.2243     func, slow    ``u_dispatch.read_pointer[0]`` to ``u_queue0.entries[3][20]``
Top        hold    +0.0561     shift, fast   scan link ``u_intake.slot_word0[47]`` to ``u_geometry.ring_sum_min[7]/SCD``
Flat       setup   +0.0828     func, slow    the partition's gate enable path, in ``u_part0``
Flat       hold    +0.0598     shift, fast   the top's scan link above
=========  ======  ==========  ============  ========================================================

The partition's setup path is limited by skew and weak cells. Pair 0's
gate is clocked from near the root through ``bank_clock_06918`` at
0.63 ns, so that its banks lead their capture registers, while
``drain_pair`` is clocked at 1.61 ns at the end of the register tree.
The 6.63 ns of data path spends about 2.7 ns in the buf_1 and buf_2
fanout tree behind ``drain_pair`` and 3.64 ns in three weak cells
(``o21ai_1``, ``nor2b_2``, ``nand3_1``) each driving 100 to 118 fF; the
last one's 1.70 ns slew also raises the gate's setup time to 0.58 ns.
The next paths are a bank's read data into its capture registers
(+0.096 ns, 6.93 ns of SRAM access with derate) and the ``dr_ready``
port budget (+0.102 ns). At a higher clock rate the first things to try
are larger drives or a buffer on the last three cells with the enable
logic placed beside the gate, a duplicated ``drain_pair`` to cut its
fanout tree, and capture registers moved closer to the banks' outputs.
Registering the enable a cycle earlier would need an RTL change.

The top's setup path spends 2.76 ns in a chain of seven buf_1 placement
buffers that fan out the dispatch pointer, and 2.16 ns in an
``a21oi_1`` and an ``inv_1`` driving 89 and 135 fF. Duplicated pointer
registers and a buffer tree of larger cells would come first. The two
hold paths do not depend on the period: the partition's is a single
``buf_4`` from the reset pin, and the top's is a scan link whose capture
register is clocked 0.17 ns after its launch, behind the slab's clock
gate. Flat timing differs from the levels' own figures by under 1 ps.

Not run or left open
--------------------

- The 17 other partition nets above 90% of a required ratio in
  ``check_antennas`` were not repaired.
- The top's sign-off reads the partition by the flow's views, which the
  top was built on and which are optimistic at the partition's ports by
  up to 0.19 ns. Flat timing covers those paths. A view that is never
  optimistic would need the more pessimistic arc of both modes, since
  sign-off takes one Liberty per corner.
- ``scripts/flat_timing.tcl`` still reads the partitions' parasitics
  twice. Only the view comparison adds the timing update that makes the
  second read correct.
- The corrected views hold for the hand-off SDC's derates, drivers and
  loads only. They were not timed in a chip context with other drivers.
