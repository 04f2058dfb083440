Run release_1_1_b: the release 1.1 run, SIGNOFF PASS
====================================================

Run release_1_1_b was ``CLOCK_TARGETS=report RUN_NAME=release_1_1_b make
signoff RECORD=1`` in a fresh clone with an empty build folder, 8 threads a
stage. It ran the flow of release 1.1 as run release_1_1 did
(runs/release_1_1.rst), with the ECO of commits b2aa77d and 47fee50: limits
judged on a listing of the 2,000 pins nearest their transition and
capacitance limits, printed to five decimals, each pin against its own
limit; drivers within 2% of a limit buffered; SRAM leads set in every
round, the first round running for leads alone.

Sign-off's verdict was ``SIGNOFF PASS derby_dmap: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record``, on the kit's
cell Liberty: setup +0.336 ns and hold +0.056 ns at the worst corner, no
electrical violation, LVS and DRC clean. ``make signoff`` itself ended with
``signoff: 14 passed, 1 failed`` and exit 1: of the own checks, the SRAM
lead check failed on 6 of the 14 SRAM clock pins (section 5), the item that
stands in ``signoff/pending`` as ``own:insertion``. Every other own check
passed.
``signoff run --release`` on the commit that adds this record then gave
``SIGNOFF PASS derby_dmap: 30 passed``, the lock and this record included
(section 4).

1 How the run went
------------------

The run did not go through in one piece, and its record says so:

- The clone started at 04:03 on 27 December at commit b2aa77d and built
  every stage from synthesis.
- During detailed routing, the ECO's two-decimal listing was found
  (runs/eco_lead_trial.rst, section 3) and make was stopped. The route
  stage's OpenROAD process ran on and saved the routed database at 07:37.
  The clone was fast-forwarded to 47fee50, which changes only
  ``flow/eco.tcl`` and documents, and ``make signoff RECORD=1`` was started
  again with the same variables. The content hashes rebuilt nothing before
  the ECO.
- That ECO was in its third round, and had run at least 3 h 17 min, when
  the session that ran it ended and stopped every process; it had written
  no database.
- ``make signoff RECORD=1`` was started a third time at 11:19 in the same
  clone and folder. It rebuilt nothing before the ECO, and the ECO ran
  again from its start on the same routed database. Its report equalled the
  stopped ECO's line for line through round 3, as far as that one had come.

Commit 47fee50 is therefore the commit of every stage that this run's
layout depends on from the ECO on, and the stages before it are those of
b2aa77d, whose flow files before the ECO are the same. Stage times come
from the file times of the saved databases.

=================  ============  ===================================================
Stage              Time          Result
=================  ============  ===================================================
synth to power     1 min 27 s    every report equal to run release_1_1's
grid
global_place       12 min 5 s
detail_place       6 min 3 s
cts                42 min 11 s   latest register 2.372 ns, worst clock slew
                                 0.363 ns, SRAM leads 0.743 to 0.909 ns
groute             17 min 15 s   no negative setup slack, hold +0.10 ns, no
                                 overflow; 15 clock targets missed, reported
route              2 h 15 min    0 router markers, 0 antenna nets
eco                4 h 0 min     three rounds, clean (section 3); the ECO that
                                 was stopped had run 3 h 17 min or more
finish             2 min 36 s    GDS, DEF, netlist, SPEF, picture
sign-off and own   89 min        sign-off 5,354 s; the own checks, one after
checks                           another beside it, ended before it
=================  ============  ===================================================

Every report from synthesis to the routed database equalled run
release_1_1's, the tree and global-route clock figures included
(runs/release_1_1.rst, section 2). The stages took 3 h 34 min to the routed
database, the ECO that ran through 4 h 0 min and finish 3 min, 7 h 37 min
of flow in all, besides the stopped ECO. A clock estimate report and two
trials on a routed database (runs/clock_estimate.rst) ran beside the ECO
for part of its time with 4 and 7 threads, the second trial for about an
hour of the ECO's round 2, which it slowed by an amount not measured.

2 Clock
-------

The figures of the three timed views at the slow corner with the
constraints' derates. The tree and global-route figures are the stages'
own, the extracted ones the ECO's own extraction before its first round,
and the final ones the own checks' on the final layout
(checks/insertion.tcl with 5% OCV, checks/clock_slew.tcl over every clock
pin, corner and mode).

==================================  ============  ============  ============  ============
Figure                              Tree stage    Global route  Extracted,    Final
                                                                before ECO    layout
==================================  ============  ============  ============  ============
Latest clk_core register            2.372 ns      2.601 ns      .             2.209 ns
Worst clock slew                    0.363 ns      0.407 ns      .             0.386 ns
Clock nets across the south row     1             1             1             1
==================================  ============  ============  ============  ============

The latest register was ``u_dpll.g_context[11].client_freq[3]`` on the main
tree and ``u_octave.stage_value[0][1]`` in the channel, both at 2.209 ns.
The worst clock slew was at ``octave_gate_feed_0/A`` (0.386 ns at slow,
0.322 ns at typical, 0.273 ns at fast, in both modes); no register clock
pin read over 0.150 ns at typical (worst 0.109 ns).

The 14 SRAM clock pins on the final layout:

==========================================  =========  ==========  =========
SRAM clock pin                              Slew, ns   Arrival,    Lead, ns
                                                       ns
==========================================  =========  ==========  =========
u_capture.u_capture_sram_0.u_macro/A_CLK    0.037      1.317       0.760
u_capture.u_capture_sram_1.u_macro/A_CLK    0.054      1.255       0.780
u_octave.u_octave_sram_0.u_macro/A_CLK      0.040      1.319       0.669
u_octave.u_octave_sram_0.u_macro/B_CLK      0.040      1.319       0.669
u_octave.u_octave_sram_1.u_macro/A_CLK      0.082      1.223       0.748
u_octave.u_octave_sram_1.u_macro/B_CLK      0.082      1.223       0.748
u_octave.u_octave_sram_2.u_macro/A_CLK      0.067      1.215       0.755
u_octave.u_octave_sram_2.u_macro/B_CLK      0.067      1.215       0.755
u_octave.u_octave_sram_3.u_macro/A_CLK      0.075      1.391       0.639
u_octave.u_octave_sram_3.u_macro/B_CLK      0.075      1.391       0.639
u_octave.u_octave_sram_4.u_macro/A_CLK      0.070      1.297       0.735
u_octave.u_octave_sram_4.u_macro/B_CLK      0.070      1.297       0.735
u_octave.u_octave_sram_5.u_macro/A_CLK      0.067      1.185       0.817
u_octave.u_octave_sram_5.u_macro/B_CLK      0.067      1.185       0.817
==========================================  =========  ==========  =========

Six pins stay outside 0.70 to 0.80 ns: octave SRAMs 0 and 3 too short and
octave SRAM 5 too long. runs/clock_estimate.rst traces the short ones to
the placement estimate on which the tree stage settles leads.

3 ECO
-----

The ECO read its own extraction of the routed database. Its rounds began
from these figures (slew, capacitance and fanout are counts of pins):

=======  =========  =========  =========  =====  ===========  ======  ========
Round    Setup ns   Hold slow  Hold fast  Slew   Capacitance  Fanout  Nets
         before     before     before                                 rerouted
=======  =========  =========  =========  =====  ===========  ======  ========
1        +0.338     +0.023     +0.011     97     5            0       278
2        +0.336     +0.148     +0.034     3      0            0       34
3        +0.336     +0.146     +0.056     4      0            0       2
4        +0.336     +0.146     +0.056     0      0            0       .
=======  =========  =========  =========  =====  ===========  ======  ========

Round 1 gave the next size to 4 clock buffers and buffered 76 drivers,
round 2 buffered 1, and round 3 buffered none; every reroute ended with 0
router markers, and round 2's with one antenna net, which round 3's
reroute cleared. Round 4's extraction was clean, so the ECO wrote its
database: setup +0.336 ns, hold +0.146 and +0.056 ns, no slew, capacitance
or fanout violation on the listing.

The SRAM leads on each extraction, in the order of section 2 (ns):

==================  =====================================================
Extraction          Leads
==================  =====================================================
Before round 1      0.761 0.806 0.659 0.659 0.747 0.747 0.752 0.752
                    0.621 0.621 0.725 0.725 0.835 0.835
Before round 2      0.760 0.780 0.670 0.670 0.750 0.750 0.757 0.757
                    0.640 0.640 0.737 0.737 0.850 0.850
Before round 3      0.760 0.780 0.669 0.669 0.748 0.748 0.755 0.755
                    0.639 0.639 0.735 0.735 0.817 0.817
Before round 4      0.760 0.780 0.669 0.669 0.748 0.748 0.755 0.755
                    0.639 0.639 0.735 0.735 0.817 0.817
==================  =====================================================

The lead steps and what they did, each against the step's expected change
of the SRAM pin's delay:

- capture SRAM 1, round 1: its buffer sized from ``sg13g2_buf_8`` to
  ``sg13g2_buf_4`` (+0.06 ns expected): lead 0.806 to 0.780 ns, into the
  window;
- octave SRAM 5, round 1: ``sg13g2_buf_16`` to ``sg13g2_buf_8`` (+0.04 ns
  expected): lead 0.835 to 0.850 ns, the wrong way;
- octave SRAM 5, round 2: ``sg13g2_buf_8`` to ``sg13g2_buf_4`` (+0.06 ns
  expected): lead 0.850 to 0.817 ns, still 0.017 ns long, with no step left;
- octave SRAMs 0 and 3, every round: no change of their branches comes
  nearer 0.75 ns, since every step the ECO has shortens a lead.

4 Sign-off
----------

Sign-off ran with 8 jobs beside the own checks and took 5,354 s, most of it
in DRC. Its groups, in the order that they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  bench        16 of 16 items passed, 117 s
    PASS  placement    3 of 3 items passed, 118 s
    PASS  crossings    8 of 8 items passed, 177 s
    PASS  antenna      1 of 1 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  grid         7 of 7 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  parasitics   3 of 3 items passed, 400 s
    PASS  electrical   19 of 19 items passed, 401 s
    PASS  corners      12 of 12 items passed, 404 s
    PASS  slack        36 of 36 items passed, 404 s
    PASS  macros       11 of 11 items passed, 646 s
    PASS  exceptions   3 of 3 items passed, 696 s
    PASS  constrained  19 of 19 items passed, 698 s
    PASS  clocks       16 of 16 items passed, 703 s
    PASS  gatesim      24 of 24 items passed, 717 s
    PASS  sdc          23 of 23 items passed, 729 s
    PASS  rtl          6 of 6 items passed, 806 s
    PASS  power        4 of 4 items passed, 808 s
    PASS  routing      6 of 6 items passed, 1051 s
    PASS  ir           2 of 2 items passed, 1163 s
    PASS  mutants      2 of 2 items passed, 1216 s
    PASS  lvs          11 of 11 items passed, 1366 s
    PASS  drc          3 of 3 items passed, 5347 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Lock was not applicable because the clone stood outside the project's
folder, where no lock is found. Its figures (``--record``, written to
runs/signoff.csv):

==================================  =========================================
Figure                              Value
==================================  =========================================
Setup, func, slow / typical / fast  +0.336 / +3.023 / +3.336 ns
Setup, shift, slow                  +7.417 ns
Hold, func, slow / typical / fast   +0.146 / +0.102 / +0.056 ns
Timed endpoints                     43,186 (352 excepted, 20 exceptions)
Cells after synthesis               46,536 (sign-off's count)
Placed cells, cell area             53,877, 1,149,789 um2 (58.1% of the core
                                    with the SRAMs)
Wire                                4.33 m (Metal2 1.10, Metal3 1.84,
                                    Metal4 0.55, Metal5 0.84 m), 428,644 vias
Power at typical                    85.97 mW (clock 13.96, sequential 35.41,
                                    combinational 21.24, SRAMs 15.36 mW)
Static IR drop                      0.048% (0.58 mV)
Port skew                           0.144 ns
clk_core clock arrival, slow        1.930 ns (sign-off's figure)
Register clock slew at typical      109 ps
Line and branch coverage            99.7% and 99.7%
Mutants caught                      100% and 100% of control
==================================  =========================================

``signoff run signoff/derby_dmap.toml --release -j 4`` then ran on commit
0598bbf, which adds this record, in a fresh clone beside the project's lock
with a copy of this run's build folder, and printed ``SIGNOFF PASS
derby_dmap: 30 passed; not applicable: frozen, rebuilt, levels, faults``
after 2,008 s (DRC 1,807 s, LVS 1,905 s, both counted from the start). Its
lock group passed (2 of 2 items) and its record group (18 of 18 items) held
the figures in runs/signoff.csv to the run's own; the figures were those
above. Its DRC group noted that the kit's extra rules were not run (a
release of over 10,000 cells) and that density was not checked. An earlier
``--release -j 8`` on the same commit, in a clone outside the project's
folder where no lock is found, printed ``SIGNOFF PASS derby_dmap: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults``; a first
attempt before it was stopped by the end of a session.

5 Own checks
------------

The own checks ran one after another beside sign-off (``make signoff``'s
step lines):

==================  ======  ====================================================
Step                Result  Figures
==================  ======  ====================================================
flow                PASS    14,585 s for this invocation (the ECO and finish)
clock-checks        FAIL    clock slew passed: 0.386 ns at slow at
                            ``octave_gate_feed_0/A``, register clock pins at
                            most 0.109 ns at typical. Insertion: latest
                            clk_core register 2.209 ns with 5% OCV (2.7
                            allowed), but 6 of 14 SRAM clock pins outside
                            0.70 to 0.80 ns (section 2); 370 s
cell-lists          PASS    186,673 cells, none barred outside its allowed use
clock-check-cases   PASS    each bad layout fails its check; 2,801 s
floorplan-final     PASS    9,263 of 9,263 scan flops on chains
scan-shift          PASS    every chain, with its bad chains failing
xcheck              PASS    with its broken cases failing
formal              PASS    TDEV and term counter saturation proofs
formal-mutants      PASS    every mutated bound fails
views               PASS    hand-off views checked against the block
views-cases         PASS    each damaged view fails its check
rc-check            PASS    runs/rc_fit.rst, written by the run
margins             PASS    runs/stage_margins.rst, written by the run
hold-cells          PASS    1,532 hold cells (1,523 sg13g2_dlygate4sd3_1,
                            8 sg13g2_buf_2, 1 sg13g2_buf_4), 1,090 of them on
                            scan shift paths alone
==================  ======  ====================================================

The stage margin record, in its mean column, reads a smaller loss from
each stage to extraction than release 1.0's (placement +0.357 against
+1.217 ns, clock tree +0.327 against +1.122 ns, global route -0.227 against
+0.076 ns); the margins in use (2.03, 1.70, 0.94 ns) were not changed.

6 Not run
---------

Nothing of ``make signoff`` was left out. ``signoff run --release`` is not
part of it; it ran afterwards on the commit that adds this record and
passed (section 4). The
clock targets of the tree and global-route stages were reported, not
enforced (``CLOCK_TARGETS=report``), and were not refitted.
