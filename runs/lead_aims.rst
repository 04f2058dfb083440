Trial lead_aims: SRAM lead aims and clock targets fitted on release_1_1
=======================================================================

Trial lead_aims ran the tree, global route and detailed route stages of
the flow with the clock targets fitted on run release_1_1
(``flow/clock_targets.tcl``, doc/flow.rst section 5.7) on the placed
database of run release_1_1_b (release 1.1), so that everything but the
lead aims and the targets is the release's. The tree stage aims an octave
SRAM's lead at 0.83 ns and a capture SRAM's at 0.71 ns on the placement
estimate, and global route holds them to 0.83 to 1.05 and 0.62 to 0.84 ns
on its own parasitics, so that extraction brings them to about 0.75 ns.

Each stage ran as ``FLOW_DIR=F openroad -no_init -no_splash -exit
flow/STAGE.tcl`` in a copy of the working tree with the change, with
release_1_1_b's ``detail_place.odb`` and technology set-up linked into the
flow folder F, at the stages' pinned 8 threads, beside the ECO of trial
spacing_eco (8 threads), and without ``CLOCK_TARGETS=report``, so global
route would have stopped on a missed clock target.

1 Tree stage
------------

The stage took 33 minutes (release_1_1_b: 42 minutes). Its lead search
settled all eight macros within 0.03 ns of their aims in five rounds, and
none drifted; in release_1_1_b three macros never settled in 16 rounds and
three were searched again after repair. After repair none was searched
again, and hold repair placed 1,210 buffers (release_1_1_b: 1,207 in its
first repair).

==================================  ==============  ============
Figure at the tree stage            release_1_1_b   lead_aims
==================================  ==============  ============
Latest clk_core register            2.372 ns        2.380 ns
Worst clock slew                    0.363 ns        0.365 ns
Capture SRAM leads (aim 0.71)       0.743 0.752     0.708 0.737
Octave SRAM leads (aim 0.83)        0.756 0.759     0.863 0.808
                                    0.814 0.759     0.832 0.850
                                    0.831 0.909     0.824 0.845
Clock nets across the south row     1               1
==================================  ==============  ============

Octave SRAM 0's 0.863 ns lies 0.003 ns past its window and within the
0.05 ns after which a lead is searched again, so the stage reported it as
a miss and kept it. Seven of the eight macros took another branch than in
release_1_1_b (``reports/cts_sram_lead.txt``): capture SRAM 0 and octave
SRAMs 1, 2 and 3 other taps (octave SRAM 2 a net of the gate trunk, octave
SRAM 3 the crossing), capture SRAM 1 and octave SRAMs 0 and 5 other buffer
chains on the same tap; octave SRAM 4 kept its branch.

2 Global route
--------------

The stage took 20 minutes, with no overflow, and met every clock target
(``misses: 0``); the crossing routed 316.8 um for a span of 286.7 um.

==================================  ==============  ============
Figure at global route              release_1_1_b   lead_aims
==================================  ==============  ============
Latest clk_core register            2.601 ns        2.589 ns
Worst clock slew                    0.407 ns        0.376 ns
Capture SRAM leads                  0.797 0.807     0.785 0.788
Octave SRAM leads                   0.885 0.847     0.960 0.918
                                    0.921 0.880     0.946 0.981
                                    0.933 1.022     0.936 0.970
Worst setup slack                   +0.096 ns       -0.034 ns
Hold                                +0.10 ns        +0.09 ns
==================================  ==============  ============

The octave leads' spread at global route came down from 0.175 to 0.063 ns.
One endpoint failed setup after the stage's repair,
``u_reg_file.access_rdata[12]`` at -0.034 ns, the register read mux whose
nets pass the octave SRAM rows (runs/release_1_0_timing.rst); the next was
+0.097 ns.

3 Detailed route and extraction
-------------------------------

Detailed routing took 2 h 41 min beside the ECO of trial spacing_eco, with
three antenna rounds, and ended with 0 router markers and 0 antenna nets.
The routed database was then checked, before any ECO, with the own
insertion check (``FLOW_DIR=F CHECK_ODB=F/route.odb openroad -no_init
-exit checks/insertion.tcl``: its own extraction at the slow corner with
5% OCV), and timed on that extraction with ``runs/trials/routed_slack.tcl``
(mode func, slow corner). Both were run the same way on release_1_1_b's
routed database; the script's figures there equal those of release_1_1_b's
ECO before its first round (setup +0.338, hold +0.023 ns at slow).

==================================  ==============  ============
Routed database, extracted          release_1_1_b   lead_aims
==================================  ==============  ============
Insertion check                     FAIL, 7 pins    PASS
Latest clk_core register            2.217 ns        2.200 ns
Capture SRAM leads                  0.761 0.806     0.768 0.775
Octave SRAM leads                   0.659 0.747     0.789 0.713
                                    0.752 0.621     0.786 0.775
                                    0.725 0.835     0.703 0.779
SRAM pins outside 0.70 to 0.80 ns   7 of 14         0 of 14
Setup, slow, func                   +0.338 ns       +0.326 ns
Hold, slow, func                    +0.023 ns       +0.128 ns
==================================  ==============  ============

On the extracted routed database every SRAM clock pin lies within 0.70 to
0.80 ns, which no extracted layout in the run records had reached
(release 1.0: 12 of 14, release 1.1: 8 of 14), and the own insertion check
passes there. The octave leads came out at a mean of
0.758 ns (0.703 to 0.789 ns), so the fitted offset of the tree stage left
0.008 ns of bias and a spread of 0.086 ns; octave SRAM 4 sits 0.003 ns
inside the window. Set against the tree stage, each octave lead fell by
0.046 to 0.121 ns, the scatter that the fit does not remove
(doc/flow.rst, section 5.7).

Not run: the ECO, finishing and sign-off on this database (the ECO alone
takes about four hours, more than was left of the session), hold at the
fast corner, and the other own checks. The ECO sizes clock buffers in its
first round and moves leads by up to about 0.02 ns, so octave SRAMs 1 and
4, at 0.713 and 0.703 ns, could leave the window before sign-off. Whether
the fitted aims hold for another placement is open: they were fitted on
release_1_1, and this trial used that run's placement.

