Run release_1_1: the first release 1.1 run, SIGNOFF FAIL
=========================================================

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

Sign-off's verdict was ``SIGNOFF FAIL derby_dmap (not signed off): 27
passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels,
faults, record``. The failing group was electrical: octave SRAM 1's read-data pin ``A_DOUT[29]`` drove 64.58 fF at
slow, against its Liberty limit of 64 fF, in both modes. The ECO's own
extraction read the same load, but its violation count missed it (section
5), so the ECO ended clean and the flow went on to the GDS. Every other sign-off group
passed, setup and hold, LVS and DRC included, on the kit's cell Liberty. Of the own checks, the SRAM lead
check failed on 7 of the 14 SRAM clock pins, because the ECO ended after one
round, before its lead step (section 4). Release 1.1 is therefore not made,
and ``signoff run --release`` was not run.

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
groute             22 min 27 s   setup +0.096 ns, hold +0.10 ns, no overflow,
                                 306 hold cells; clock reported only
route              2 h 1 min     0 router markers after 18 iterations and three
                                 antenna rounds
eco                1 h 14 min    one round, see section 4
finish             2 min 5 s     GDS, DEF, netlist, SPEF, picture
own checks and     over 87 min   sign-off 5,201 s; own checks not finished when
sign-off                         this record was written
=================  ============  ===================================================

The flow took 4 hours 54 minutes (17,611 s) to the GDS. The first detailed route took 61 minutes, of which its first four
iterations took 11, 12, 11 and 8 minutes (30,117 markers after the first),
and 14 more iterations cleared the last 44 markers. Three antenna rounds
followed, each with its own pin access and reroute. Release_1_0_b's whole
route stage took 51 minutes. The cause of the difference was not traced.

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
Latest clk_core register            2.372 ns      2.601 ns      2.217 ns      2.209 ns
Worst clock slew                    0.363 ns      0.407 ns      0.353 ns      0.377 ns
Clock nets across the south row     1             1             1             1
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
Final layout        0.759 0.807 0.664 0.664 0.751 0.751 0.758 0.758
                    0.634 0.634 0.736 0.736 0.844 0.844
==================  =====================================================

The final layout's figures are those of the own checks (section 6):
checks/insertion.tcl with 5% OCV at slow, and checks/clock_slew.tcl over
every clock pin, corner and mode, whose worst was at slow. By tree, the
latest register was ``u_dpll.g_context[11].client_freq[3]`` at 2.209 ns on
the main tree and ``u_octave.stage_value[0][1]`` at 2.199 ns in the
channel. The 14 SRAM clock pins on the final layout, timed at slow on the
ECO's last extraction, are given below.

==========================================  =========  ==========  =========
SRAM clock pin                              Slew, ns   Arrival,    Lead, ns
                                                       ns
==========================================  =========  ==========  =========
u_capture.u_capture_sram_0.u_macro/A_CLK    0.037      1.317       0.759
u_capture.u_capture_sram_1.u_macro/A_CLK    0.039      1.228       0.807
u_octave.u_octave_sram_0.u_macro/A_CLK      0.040      1.326       0.664
u_octave.u_octave_sram_0.u_macro/B_CLK      0.040      1.326       0.664
u_octave.u_octave_sram_1.u_macro/A_CLK      0.082      1.223       0.751
u_octave.u_octave_sram_1.u_macro/B_CLK      0.082      1.223       0.751
u_octave.u_octave_sram_2.u_macro/A_CLK      0.067      1.216       0.758
u_octave.u_octave_sram_2.u_macro/B_CLK      0.067      1.216       0.758
u_octave.u_octave_sram_3.u_macro/A_CLK      0.075      1.395       0.634
u_octave.u_octave_sram_3.u_macro/B_CLK      0.075      1.395       0.634
u_octave.u_octave_sram_4.u_macro/A_CLK      0.070      1.299       0.736
u_octave.u_octave_sram_4.u_macro/B_CLK      0.070      1.299       0.736
u_octave.u_octave_sram_5.u_macro/A_CLK      0.040      1.162       0.844
u_octave.u_octave_sram_5.u_macro/B_CLK      0.040      1.162       0.844
==========================================  =========  ==========  =========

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

The round gave the next size to 4 clock buffers and buffered 69 drivers,
and the estimate of the changed nets then read setup +0.338 ns, hold +0.159
and +0.052 ns, 30 slew pins and 1 capacitance pin. 266 nets were routed
again, to 0 router markers and 0 antenna nets. The extraction of the result
was clean, so the rounds ended there:

======  =========  =========  =========  =====  ===========  ======
When    Setup ns   Hold slow  Hold fast  Slew   Capacitance  Fanout
======  =========  =========  =========  =====  ===========  ======
after   +0.334     +0.156     +0.033     0      0            0
======  =========  =========  =========  =====  ===========  ======

The ECO sets SRAM leads from its second round on, and its rounds end as soon
as an extraction shows no violation. The leads therefore stayed as the
routed layout had them, and 7 of the 14 SRAM clock pins stayed outside 0.70
to 0.80 ns (ns, in the order of section 2):

==================  =====================================================
Extraction          Leads
==================  =====================================================
Before round 1      0.761 0.806 0.659 0.659 0.747 0.747 0.752 0.752
                    0.621 0.621 0.725 0.725 0.835 0.835
After round 1       0.759 0.807 0.664 0.664 0.751 0.751 0.758 0.758
                    0.634 0.634 0.736 0.736 0.844 0.844
==================  =====================================================

Capture SRAM 1 (0.807 ns), octave SRAM 0 (0.664 ns), octave SRAM 3
(0.634 ns) and octave SRAM 5 (0.844 ns) were each within one of the ECO's
lead changes of the window. The ECO's count of capacitance violations on its last extraction was 0,
although that extraction put ``u_octave.u_octave_sram_1.u_macro/A_DOUT[29]``
at 64.58 fF, as sign-off did (section 5).

A second ECO ran beside the first on the same routed database, from the same
scripts at the pinned 8 threads, with ``scripts/eco_repeat.sh``
(``make eco-repeat`` with ``ECO_FIRST`` naming the run's own result). Its
report matched the run's line for line, and its layout was the same::

    eco run b: exit 0, after the rounds, on the last extraction: setup 0.334 hold_slow 0.156 hold_fast 0.033 slew 0 capacitance 0 fanout 0
    eco_repeat: the comparison failed a DEF with a moved component, as it must
    PASS  eco_repeat: build/eco_repeat/first.def and build/eco_repeat/second.def are equal (COMPONENTS 186674 ;)

Release_1_0_b and closure_eco_clock had inserted their first round's buffers
in different orders on one routed database.

5 Sign-off
----------

Sign-off ran with 8 jobs beside the own checks and took 5,201 s, most of it
in DRC. Its groups, in the order that they ended, were::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  bench        16 of 16 items passed, 81 s
    PASS  placement    3 of 3 items passed, 95 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  antenna      1 of 1 items passed, 131 s
    PASS  crossings    8 of 8 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 244 s
    FAIL  electrical   17 of 19 items passed, 246 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_octave.u_octave_sram_1.u_macro/A_DOUT[29] 64.58 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_octave.u_octave_sram_1.u_macro/A_DOUT[29] 64.58 fF (at most 64)
    PASS  corners      12 of 12 items passed, 252 s
    PASS  slack        36 of 36 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  exceptions   3 of 3 items passed, 556 s
    PASS  constrained  19 of 19 items passed, 557 s
    PASS  clocks       16 of 16 items passed, 557 s
    PASS  sdc          23 of 23 items passed, 560 s
    PASS  macros       11 of 11 items passed, 562 s
    PASS  gatesim      24 of 24 items passed, 671 s
    PASS  power        4 of 4 items passed, 697 s
    PASS  routing      6 of 6 items passed, 911 s
    PASS  rtl          6 of 6 items passed, 929 s
    PASS  ir           2 of 2 items passed, 1026 s
    PASS  mutants      2 of 2 items passed, 1036 s
    PASS  lvs          11 of 11 items passed, 1386 s
    PASS  drc          3 of 3 items passed, 5201 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Lock was not applicable because the clone stood outside the project's
folder, where no lock is found. Its figures were setup +0.334 ns and hold
+0.033 ns at the worst corner, 43,186 timed endpoints, power 86.0 mW, cell
area 1,149,400 um2 and 4.33 m of wire.

The failing item is the capacitance at
``u_octave.u_octave_sram_1.u_macro/A_DOUT[29]``, 64.58 fF at slow against
64 fF. The ECO's last extraction gives the same load: timed again on the
final layout with that extraction, the pin's capacitance slack is
-0.58 fF, and ``report_check_types -max_capacitance -verbose`` shows it as
violated. But OpenSTA's ``max_capacitance_violation_count``, which the ECO
counts its violations with, returned 0, and ``report_check_types
-max_capacitance -violators``, whose pins the ECO buffers, printed nothing,
so neither the ECO's count nor its repair saw a violation of under one
femtofarad. The ECO's check for a clean layout must therefore judge the
worst slack of each limit rather than these counts, and keep a margin.

6 Own checks
------------

The own checks run one after another beside sign-off. Those that had ended
when this record was written are listed below.

==================  ======  ====================================================
Step                Result  Figures
==================  ======  ====================================================
clock-checks        FAIL    clock slew passed: 0.377 ns at slow at
                            ``octave_gate_feed_0/A``, 0.313 ns at typical,
                            0.265 ns at fast, register clock pins at most
                            0.116 ns at typical. Insertion: latest clk_core
                            register 2.209 ns with 5% OCV (2.7 allowed), but
                            7 of 14 SRAM clock pins outside 0.70 to 0.80 ns
cell-lists          PASS    no barred cell outside its allowed use
clock-check-cases   PASS    each bad layout fails its check: barred buffer,
                            clock without its tree, late SRAM clocks, routed
                            TopMetal2 wire, and the crossing three times as
                            long (928.8 um for a 286.7 um span; as routed
                            309.6 um); 3,778 s
floorplan-final     PASS
scan-shift          PASS    every chain, with its bad chains failing
xcheck              PASS    with its broken cases failing
formal              PASS    TDEV and term counter saturation proofs
formal-mutants      PASS    every mutated bound fails
==================  ======  ====================================================

The hand-off
views and their damaged copies, the layer RC check, the margin check and
the hold-cell report had not run when this record was written. The hold
cells of section 7 were counted with the same script by hand.

7 Hold cells
------------

``flow/hold_cells.tcl`` (``make hold-cells``) read the final layout: 1,525
hold cells, 1,516 ``sg13g2_dlygate4sd3_1`` and 9 ``sg13g2_buf_2``, against
3,097 in release_1_0_b. The routed database had held 1,520, all placed by
the clock tree stage (1,214) and global route (306); release_1_0_b's had
held 3,049 at that point (1,444 and 1,605). The chains are counted below by
the endpoints that they reach, directly or through logic.

=============================================  ======  =====
Endpoints                                      Chains  Cells
=============================================  ======  =====
Scan shift (SCD) only                          1,086   1,088
Register data only                             273     273
Register data and scan shift                   54      54
SRAM inputs only                               100     100
SRAM inputs, scan shift and register data      9       9
Registers fed by SRAM outputs                  0       0
No endpoint found                              1       1
Total                                          1,523   1,525
=============================================  ======  =====

Most cells (71%) still sit on scan shift paths, where a capture register's
clock comes later than the launching one's, and no register fed by an SRAM
output carries one. With the row crossings gone, global route added 306
cells against 1,605, so this tree does not need the global-route share of
release 1.0's cells. The clock tree stage's 1,214 answer the skew between
registers and its 0.10 ns repair margin, as in release 1.0
(runs/release_1_0_timing.rst, section 2.5).

8 Not run
---------

``signoff run --release`` was not run, since sign-off failed. The own
checks listed as not run in section 6 had not ended when this record was
written, and their results are not recorded. The clock
targets were not refitted from this run (section 2).
