Run release_1_0: make signoff towards release 1.0
=================================================

The run was meant as the release run of the closure commits: ``make signoff
RECORD=1`` from a fresh clone and an empty build, 8 threads a stage. It did
not reach the final layout, so there is no sign-off verdict and release 1.0
was not made.

1 How the run went
------------------

The clone started from an empty build at commit 4679a86 and built every stage
to the clock tree. Three faults then stopped the global-route and ECO stages.
Each was fixed in a commit that changed only the stopped stage's script or
the clock-tree script, the fix was pulled into the same clone, and make
signoff was started again there, so make rebuilt only the stages whose
inputs had changed.

=========  ==============  =================================================================
Commit     Stopped in      Tool lines and cause
=========  ==============  =================================================================
a606af0    global route    ``[ERROR DRT-0073] No access point for rebuffer79843/A``. The
                           repairs ran with the fences opened, and the cells adopted
                           afterwards stood unlegalized at their neighbours' centre. Fixed
                           in 8646ea9: the repairs keep the fences closed.
8646ea9    global route    ``[WARNING GRT-0273] Disabled NDR (to reduce congestion)`` and
                           ``[ERROR GRT-0183] Net delaynet_14_clk_core: heap underflow
                           during 3D maze routing``, in the incremental route of the hold
                           repair. Fixed in 316d787: clock nets back on the default rule,
                           and the clock tree built again.
316d787    ECO             ``[ERROR DRT-0073] No access point for ANTENNA_10/A
                           (sg13g2_antennanp)``. The diode rounds legalized only after a
                           failed repair, so a diode adopted by the octave fence stood at
                           its neighbours' centre. Fixed after the run: the rounds always
                           legalize.
=========  ==============  =================================================================

Before the clone, a trial in a scratch clone (run closure_trial, commit
a9a0612) found two more faults. The clock-tree repair ran for over 20 minutes
in the buffer removal's slew estimate on one scan enable (buffer removal is
now skipped at the tree and at global route), and the global-route design
repair on global-route parasitics legalized 23 of its long-wire buffers
itself and stopped (``[ERROR DPL-0036] Detailed placement failed``), over the
SRAM rows and at the core's top edge. That repair now works on the placement
estimate, after the incremental global route has started, and the flow's own
legalization places its buffers.

2 Figures
---------

The stages that finished gave the figures below, against the same stages of
run signoff_third (its ECO figures are those of signoff_fifth, whose ECO ran
on the routed database of signoff_third). The flow's stages time the kit's cells, so their slack is
not sign-off's (runs/closure_signoff_fifth.rst, section 2).

=======================================  ===================  ====================
Figure                                   signoff_third        release_1_0
=======================================  ===================  ====================
Cells after synthesis                    46,492               46,544
Worst setup slack, detailed placement    +0.02 ns             +0.64 ns
Setup margin carried, placement          0                    2.03 ns
Worst setup slack, global route start    -2.27 ns             -1.96 ns
Setup WNS / TNS after global route       -0.22 / -0.34 ns     -0.09 / -0.10 ns
Hold after global route                  +0.08 ns             -0.16 ns
Global-route overflow                    0                    0
Router markers after detailed routing    0                    0
Antenna nets after detailed routing      0                    0
Design area after routing                2,344,530 um2        2,377,407 um2
ECO, own extraction before repair        -1.372 ns            -0.398 ns
ECO, estimate after repair               -0.778 ns            +0.064 ns
=======================================  ===================  ====================

The ECO's extraction before repair found 178 pins over the 1.2 ns transition
(18 in signoff_fifth), because the global-route design repair now judges the
placement estimate. The ECO buffered 58 drivers, and its estimate after
repair still listed 71 pins, most of them on driver nets whose extracted
parasitics stayed attached after a buffer was inserted. Hold after the global
route stayed at -0.16 ns on scan data pins of the term counters, where the
repair stopped short of its margin (``RSZ-0064``). The SRAM clock leads after
the tree were 0.717 to 0.772 ns at 13 of the 14 pins, and capture SRAM 0
stayed at 0.857 ns after 32 trials and a second search after repair.

3 What was not run
------------------

The finish stage, the final extraction, the own checks (clock slew,
insertion and leads, floorplan, scan shift, X-check, views and their damaged
cases, rc-check, margins-check) and the whole ``signoff run`` were not run on
this flow, and ``signoff run --release`` was not run. The layer RC table and
the stage margins adopted in a9a0612 have therefore not been measured on a run
that used them. The run took 3 hours 57 minutes of wall time from the empty
build to the ECO's stop, the three stops included, of which the ECO took 1 hour 18 minutes.
