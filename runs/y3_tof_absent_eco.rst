.. ------------------------------------------------------------------
.. y3_tof_absent_eco.rst
.. Release 1.4: the unmeasured TOF ECO, runs Y1 to Y3
.. ------------------------------------------------------------------

Release 1.4: the unmeasured TOF ECO, runs Y1 to Y3
==================================================

Release 1.4 takes a TOF difference of -4096 as 0 in both orientations,
by an ECO on the routed release 1.3 top (specification, section 15). The
runs below were made on the working build of release 1.3, whose databases
run SO8 rebuilt byte for byte, with ``make gds-top-eco views-top-eco
synth-top-eco`` and then ``signoff run`` at ``hpb_top_eco`` and
``hpb_top_eco_125``.

Run Y1
------

The first ECO added the 40 cells of the netlist step and repaired slew,
capacitance and fanout on the new nets with the extracted parasitics of
the release top loaded. The new nets have none, so the resizer fell back
to wire-load models (``EST-0027``) and saw no violation. Sign-off failed
``electrical`` at both grades::

    fail slew/func/slow_1p08V_125C: 14 pins over; worst tof_absent0_keep_high/C 1.126 ns (at most 1), tof_absent0_keep_low/C 1.126 ns (at most 1)

Those pins sit on the detect's NOR3 outputs, drive-1 gates that run from
the raw TOF flops to the keep gates beside the TOF registers. It also
failed ``design``, since the patched copy then ran the new case as a
thirteenth bench run, and the bench holds twelve at most. The directed
run of the copy now sends the frozen directed case and the new case in one
sequence. Everything else passed, ``equiv``, ``frozen``, ``drc`` and
``lvs`` among them.

Run Y2
------

The repair was given parasitics estimated from the placement for every
net, with the kept cells and the other nets still held, and a 15% slew
margin. It resized one NOR3 and added one buffer, but after routing the
flow's extraction still gave 1.03 ns on ``tof_absent0_low2``, so the
estimate is 20% or more short of the routed wire here.

Run Y3
------

With a 40% margin the repair found 5 slew violations on the estimate,
resized 2 of the new NOR3 gates to drive 2 and added 5 buffers on 4 nets.
The ECO stage printed::

    eco netlist step: 40 cells added
    eco netlist step: 0 dead cells swept
    eco repair: 92 nets open to repair
    eco cells added          45
    eco cells removed        0
    eco nets rerouted        160 (97 with changed pins, 63 crossing new cells)
    [INFO GRT-0015] Inserted 3 diodes.
    eco antenna rounds       1
    margin round 1: 0 gate pins above 90% of a required ratio

The detailed route started at 490 violations and ended at 0 after three
passes; one antenna round placed 3 diodes and a second route ended at 0.
The stages from the release top's margin stage to the ECO's GDS and views
took 5 min 38 s. Both configurations then gave SIGNOFF PASS with the
figures recorded (``--record``)::

    SIGNOFF PASS hpb_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS hpb_top_eco_125: 31 passed; not applicable: rebuilt, faults, record

Size of the change
------------------

The ``frozen`` figures of run Y3 are given in the table below against the
goals derived in the specification, section 15.3. Sign-off counts logic
cells, so the 3 diodes and the fill are left out of the added cells. The
router rerouted 5 nets beyond the 160 whose wires the stage removed.

=================  =============  ========  =====
Figure             Netlist step   Run Y3    Goal
=================  =============  ========  =====
``cells_added``    40             45        60
``cells_removed``  0              0         0
``cells_resized``  0              0         0
``cells_moved``    0              0         0
``nets_rerouted``  92             165       200
=================  =============  ========  =====

Before and after
----------------

Slack before the ECO is that of run SO8, after it that of run Y3, each at
the slow corner for setup and the fast corner for hold, with OCV. The
TOF registers' own paths are from the flow's extraction at 8.00 ns; each
gained an AND gate, and the detect runs beside the decode.

===========================================  ==================  ==================
Figure                                       Release 1.3 (SO8)   Release 1.4 (Y3)
===========================================  ==================  ==================
Setup, top, 8.47 ns                          +0.951 ns           +0.918 ns
Setup, top, 8.00 ns                          +0.481 ns           +0.448 ns
Hold, top, both grades                       +0.050 ns           +0.051 ns
Setup into ``s2_tof0``, ``s2_tof1``, 8.00 ns +1.858 ns           +1.342 ns
Hold into ``s2_tof0``, ``s2_tof1``           +0.238 ns           +0.368 ns
Power, block, 118 MHz                        109.65 mW           109.73 mW
Clock network, top, 118 MHz                  11.01 mW            11.02 mW
Power, block, 125 MHz                        116.01 mW           116.09 mW
Synthesised top cells                        22,169              22,289
===========================================  ==================  ==================

The worst setup path at both grades is the same before and after, from
the ``clk_core`` reset synchroniser to ``u_merger.frame_number[2]``, and
arrives 24 ps later in run Y3. None of its cells changed or moved, so the
loss comes from the wiring, its own nets or their neighbours among the
rerouted ones.

Layout
------

The picture below (``make picture-top-eco``) shows the spine of the ECO
top between the partitions and the table SRAMs, with the cell density in
grey and the 40 cells of the netlist step in red, the 5 repair buffers in
blue and the 3 diodes in orange. The cells lie along the spine between the
intake's slot registers and the geometry stage.

.. image:: hpb_top_eco_spine.png

Not checked
-----------

The own checks, the hand-off from the ECO database and the view
comparison run in ``make signoff`` (run SO9), not in runs Y1 to Y3.
