Run release_1_1: the first release 1.1 run, stopped in the ECO
===============================================================

Release 1.1 keeps release 1.0's RTL, outline, pins and macro orientations
and changes the flow: every stage keeps the barred cells barred and stops
on one outside its allowed use, the clock tree is built as two trees joined
by one planned crossing of the south octave SRAM row with a gate trunk in
the channel, the ECO reads its own extraction, acts on pins in the order of
their names, sets SRAM leads both ways and stops on any violation left, and
the stages, the final report and sign-off time the kit's cell Liberty.

Run release_1_1 was ``RUN_NAME=release_1_1 make signoff RECORD=1`` in a
fresh clone of commit 53fe72f with an empty build, 8 threads a stage, with
``CLOCK_TARGETS=report``. The clock targets of the tree and global-route
stages are starting values for the planned tree, which had never been
extracted, and this run was to measure their shift to extraction; global
route therefore reported its clock misses and went on (section 2).
The run reached no verdict. Its stages took far longer than those of
release 1.0 (the clock tree 48 minutes, detailed routing two hours, and the
ECO's first reroute over 40 minutes), and it was stopped in the ECO's first
round when the time set aside for it ran out. No final layout, own check or
sign-off of this run exists, and release 1.1 is not made.

1 How the run went
------------------

The clone started at 21:04 on 26 December and built every stage from
synthesis. No stage was restarted, and the flow's scripts were not changed
during the run. Stage times come from the file times of the saved
databases. A trial clock tree and global route of the same commit's
predecessor ran beside the first stages, and a second ECO on the same routed
database ran beside the ECO (section 4), so up to 16 threads shared the 15
cores.

=================  ============  ===================================================
Stage              Time          Result
=================  ============  ===================================================
synth to power     1 min 42 s    46,544 cells after synthesis
grid
global_place       16 min 21 s
detail_place       7 min 4 s
cts                48 min 15 s   latest register 2.372 ns, worst clock slew
                                 0.363 ns, SRAM leads 0.743 to 0.909 ns; 1,214
                                 hold cells
groute             22 min 27 s   setup +0.109 ns, hold +0.10 ns, no overflow,
                                 306 hold cells; clock reported only
route              2 h 1 min     0 router markers after 18 iterations and three
                                 antenna rounds
eco                not finished  section 4
=================  ============  ===================================================

The first detailed route reached 16 markers at its 9th iteration and took
nine more to clear the last two, where release_1_0_b's took 51 minutes for
the whole stage. The cause of the slow tail was not traced.

2 Clock tree
------------

The tree stage found 1,248 ``clk_core`` sinks in the octave fence, centred
at x = 1,251.1 um, and took the gap between octave SRAMs 4 and 5 for the
crossing. Channel nets fed 25 and then 15 late clock gates earlier, the gate
trunk 19 and then 9, and 7 channel clock buffers left without loads were
taken out; the gates' registers then ended by 2.309 ns, against 2.234 ns for
the channel's ungated registers. Two ``sg13g2_buf_16`` stages ahead of the
main tree brought the medians together (main 2.149 ns, channel 2.163 ns).

The clock figures of the three timed views are given below, at the slow
corner with the constraints' derates. The tree and global-route figures are
the stages' own reports, on the placement estimate and on global-route
parasitics. The extraction is the ECO's own of the routed database, before
its first round; its latest register and slew were read by timing the routed
database again on that extraction with the global-route stage's clock
report, whose 14 leads matched the ECO's to the picosecond.

==================================  ============  ============  ============  ============
Figure                              Tree stage    Global route  Extracted,    Final
                                                                before ECO    layout
==================================  ============  ============  ============  ============
Latest clk_core register            2.372 ns      2.601 ns      2.217 ns      not made
Worst clock slew                    0.363 ns      0.407 ns      0.353 ns      not made
Clock nets across the south row     1             1             1             not made
==================================  ============  ============  ============  ============

The crossing net's global route was 309.6 um for a span of 286.7 um, so it
ran straight through its gap.

The 14 SRAM clock leads, in the order capture SRAMs 0 and 1, then octave
SRAMs 0 to 5 with both pins each, were as follows (ns):

==================  =====================================================
View                Leads
==================  =====================================================
Tree stage          0.743 0.752 0.756 0.756 0.759 0.759 0.814 0.814
                    0.759 0.759 0.831 0.831 0.909 0.909
Global route        0.797 0.807 0.885 0.885 0.847 0.847 0.921 0.920
                    0.880 0.880 0.933 0.933 1.022 1.022
Extracted, before   0.761 0.806 0.659 0.659 0.747 0.747 0.752 0.752
ECO                 0.621 0.621 0.725 0.725 0.835 0.835
==================  =====================================================

Global route put the octave SRAM leads 0.09 to 0.13 ns above the tree
stage, and extraction brought them 0.10 to 0.26 ns below global route, while
the capture SRAMs moved by 0.06 ns at most. The global-route figure is
therefore no forecast of the extracted one for the octave SRAMs: octave
SRAM 3 read 0.880 ns at global route and 0.621 ns extracted. The latest
register moved the same way, from 2.372 ns at the tree stage to 2.601 ns at
global route and 2.217 ns extracted, the slowest register being a
``u_octave`` term counter or stage register in each view.

The global-route targets of ``flow/clock_targets.tcl`` (latest sink
2.50 ns, slew 0.40 ns, leads 0.70 to 0.80 ns) were missed on 15 counts and
only reported. Measured against this extraction they are too tight: the
latest sink read 0.384 ns lower extracted than at global route, and the
octave SRAM leads 0.10 to 0.26 ns lower, so that a global-route window of
0.70 to 0.80 ns would have asked, with the mean shift of 0.18 ns, for leads
that extract at about 0.52 to 0.62 ns. They were not refitted, since one
run gives no spread and the ECO's changes and the final layout are still to
be measured.

Three octave SRAMs (2, 4 and 5) ended the tree stage above its window of
0.72 to 0.78 ns, at 0.814, 0.831 and 0.909 ns, after the stage had
searched the branches of three macros again following its repair.

3 Global route
--------------

The stage's setup repair, with its 0.94 ns margin, started from 525
endpoints and left 365 short of the margin, though none failing: the worst
slack was +0.096 ns at ``u_tie.g_origin[5].client_origin[44]``. The
endpoints short of the margin were 216 TIE origin registers
(``u_tie.g_origin[*].client_origin``), 46 TDEV results
(``u_octave.u_datapath.u_tdev.result``), 27 DPLL context phases, 22 TIE
values, 20 DPLL integrator registers, 12 ``u_tie.base_less_origin``, 9
``u_dpll.s5_step``, 8 ``u_dpll.s2_error`` and five others, among them
``u_reg_file.access_rdata[23]`` at +0.109 ns. They end the block's 48-bit
adder and subtractor chains, whose slack the repair could not raise further
by sizing and buffering. The margin itself comes from release_1_0_b, where
hold cells placed at global route set the near-critical losses
(runs/release_1_0_timing.rst, section 4.5); this tree added 306 hold cells
at global route against 1,605 there. Global route read hold at +0.10 ns and
no overflow. ``u_reg_file.access_rdata[16]``, which read -0.90 ns at global
route in release_1_0_b, read +1.086 ns here.

4 ECO
-----

The ECO read its own extraction of the routed database with the kit's cell
Liberty. Its first round began from the figures below (slew, capacitance
and fanout are counts of pins), against release_1_0_b's first round on the
same script's predecessor:

==============  =========  =========  =========  =====  ===========  ======
Run             Setup ns   Hold slow  Hold fast  Slew   Capacitance  Fanout
==============  =========  =========  =========  =====  ===========  ======
release_1_0_b   -0.617     +0.092     -0.007     185    2            .
release_1_1     +0.338     +0.023     +0.011     97     4            0
==============  =========  =========  =========  =====  ===========  ======

The round gave the next size to 4 clock buffers, buffered 69 drivers, left
setup at +0.338 ns, hold at +0.159 and +0.052 ns, 30 slew pins and 1
capacitance pin on the estimate of the changed nets, and took 266 nets to
be routed again. Four SRAMs, 7 of the 14 clock pins, stood outside 0.70 to
0.80 ns on the extraction (capture SRAM 1 at 0.806 ns, octave SRAM 0 at
0.659 ns, octave SRAM 3 at 0.621 ns and octave SRAM 5 at 0.835 ns). The ECO sets leads from
its second round on, which the run did not reach: the reroute of the first
round was still at 44 router markers in its seventh iteration, 40 minutes
in, when this record was written.

A second ECO ran beside the first on the same routed database, from the same
scripts, with ``scripts/eco_repeat.sh`` (``make eco-repeat`` with
``ECO_FIRST`` naming the run's own result). Its report was the same as the
run's, line for line, through the first round's repair and the count of nets
to reroute, where release_1_0_b and closure_eco_clock had already inserted
their buffers in different orders. Neither run wrote a final database, so
the comparison of the two layouts as DEF, which is the check, was not made.

5 Hold cells
------------

``flow/hold_cells.tcl`` read the routed database, which holds the cells of
the clock tree stage and of global route: 1,520 ``sg13g2_dlygate4sd3_1``,
against 3,049 at the same point of release_1_0_b (1,444 and 1,605). The
chains are counted by the endpoints that they reach, directly or through
logic:

=============================================  ======  =====
Endpoints                                      Chains  Cells
=============================================  ======  =====
Scan shift (SCD) only                          1,086   1,088
Register data only                             273     273
Register data and scan shift                   54      54
SRAM inputs only                               96      96
SRAM inputs and scan shift                     8       8
Registers fed by SRAM outputs                  0       0
No endpoint found                              1       1
Total                                          1,518   1,520
=============================================  ======  =====

Most cells (72%) still sit on scan shift paths, where a capture register's
clock comes later than the launching one's; no register fed by an SRAM
output carries one. With the row crossings gone, global route added 306
cells against 1,605, so the tree no longer needs the global-route share of
release 1.0's cells.

6 Not run
---------

The ECO's later rounds, the finish stage, the own checks on a final layout,
the hand-off views, the ECO repeat comparison and sign-off were not run on
this flow. The clock figures of the final layout, the slew at the 14 SRAM
clock pins and the latest register per subtree on it are therefore not
known. The figures above are the flow's own; none is sign-off's.
