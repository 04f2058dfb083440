Release 1.0: make signoff from an empty build
==============================================

Release 1.0 was made by run release_1_0_b. ``RUN_NAME=release_1_0_b make
signoff RECORD=1`` ran in a fresh clone of commit 1ece698 with an empty
build, 8 threads a stage, and sign-off's verdict was ``SIGNOFF PASS``.
``signoff run signoff/derby_dmap.toml --release`` then ran at commit
bf81907, which adds this run's records, and gave ``SIGNOFF PASS`` (30
groups, the record included). The two earlier runs towards the release,
release_1_0 and its first attempt, failed and are recorded in sections 6
and 7.

1 How the run went
------------------

The clone started at 06:20 on 26 December and built every stage from
synthesis. No stage was restarted, and the flow's scripts were not changed
during the run. Stage times come from the file times of the saved
databases. Until the clock tree stage ended, two clock tree trials and two
global routes of run cts_row_crossing ran beside it, with 3 to 8 threads in
all, so the times of global placement to the clock tree are somewhat long.

=================  ============  ===================================================
Stage              Time          Result
=================  ============  ===================================================
synth to power     38 s          46,544 cells after synthesis
grid
global_place       7 min 48 s
detail_place       3 min 6 s     worst setup slack +0.64 ns with the 2.03 ns margin
cts                20 min 58 s   14 SRAM clock pins led by 0.704 to 0.793 ns
groute             11 min 28 s   WNS -0.90 ns, TNS -1.20 ns, hold 0.00 ns, no
                                 overflow
route              51 min 14 s   0 router markers, 0 antenna nets
eco                1 h 24 min    three rounds, see section 2
finish             1 min 42 s    GDS, DEF, netlist, SPEF, picture
own checks and     42 min        sections 3 and 4
sign-off
=================  ============  ===================================================

The whole run took 3 hours 43 minutes of wall time.

Up to the routed database the run repeated release_1_0 exactly: the clock
tree's SRAM lead report and the route report are the same line for line.
The ECO, of the same script as closure_eco_clock on the same routed
database, did not repeat exactly. Its first round inserted its buffers in
another order (``eco_buffer_61`` where closure_eco_clock had
``eco_buffer_62``), and from the second round on its figures differ by a
few picoseconds. The cause of the different order has not been traced.

2 ECO rounds
------------

Each round's figures are those of its extraction before the repair, timed
with the kit's cell Liberty:

=====  =========  =========  =========  =====  ===========  ==========  ============
Round  Setup ns   Hold slow  Hold fast  Slew   Capacitance  Buffered    Nets rerouted
=====  =========  =========  =========  =====  ===========  ==========  ============
1      -0.617     +0.092     -0.007     185    2            89          358
2      -0.081     +0.189     +0.025     23     1            7           79
3      -0.102     +0.095     -0.030     48     3            0           32
after  -0.094     +0.095     +0.052     0      0
=====  =========  =========  =========  =====  ===========  ==========  ============

Round 1 gave a leaf buffer to 2 registers on upper clock nets and the next
size to 23 clock buffers, round 2 to 2 more. Round 2 added SRAM lead stages
ahead of capture SRAM 1 (1 stage, lead 0.912 ns), octave SRAM 2 (2, 1.017
ns), octave SRAM 3 (1, 0.907 ns) and octave SRAM 5 (2, 0.956 ns), and left
octave SRAM 4 at 0.671 ns, under the window, which the ECO can only report.
Round 3 buffered nothing: its pins lay on nets that earlier rounds had
buffered, whose drivers were already the strongest, and the reroute of 32
nets cleared them on the last extraction. The flow's final report, with
sign-off's cell Liberty, read +0.152 ns, as sign-off did.

3 Sign-off
----------

``SIGNOFF PASS derby_dmap: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, after 2,519 s with 8 jobs, 2,352 s of it in DRC.
Every group passed: lock, design, size, structure, bench, placement,
antenna, grid, crossings, equivalence, macros, parasitics, electrical,
slack, corners, coverage, RTL, constraints, exceptions, clocks, power, SDC,
gate-level simulation, routing, mutants, IR drop, LVS, DRC and the goals
(die area included). The tool's notes are those of the earlier runs: the
SRAMs are black boxes to DRC and LVS, density was not checked, equivalence
and the RTL proof compare only with ``scan_en`` and ``test_mode`` at 0, and
power comes from a run without cell delays.

Figures: setup +0.152 ns at slow, +2.977 ns at typical, +3.307 ns at fast
(shift +7.444 ns); hold +0.066 ns at fast, +0.100 ns at typical, +0.114 ns
at slow; clk_core mean arrival 2.030 ns at slow and port skew 0.280 ns;
register clock slew 127 ps at typical; power 87.06 mW; IR drop 0.047%
(0.56 mV); cell area 1,178,780 um2; wire 4.43 m; 0 DRC markers.
runs/signoff.csv holds them.

``signoff run signoff/derby_dmap.toml --release -j 8`` ran at commit
bf81907 in a fresh clone, on a copy of this run's flow folder, and printed
``SIGNOFF PASS derby_dmap: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` after 11 minutes (DRC 689 s, LVS 601 s). Its record group
(``PASS record 18 of 18 items passed``) held the 18 figures recorded in
runs/signoff.csv to the run's own. The figures were those above.

4 Own checks
------------

==================  ======  ====================================================
Step                Result  Figures
==================  ======  ====================================================
clock-checks        FAIL    clock slew 0.681 ns at clkbuf_leaf_21_clk_core/A at
                            slow (0.5 allowed), 0.581 ns at typical, 0.502 ns
                            at fast; no register clock pin over 0.150 ns at
                            typical. Insertion up to 2.734 ns at slow with 5%
                            OCV (2.7 allowed) on 72 octave registers. SRAM
                            clock leads 0.663 to 0.776 ns, octave SRAMs 4 and
                            5 at 0.663 and 0.665 ns, 12 of 14 pins within
clock-check-cases   PASS    the bad layouts fail both checks (1,544 s)
floorplan-final     PASS
scan-shift          PASS    every chain, with its bad chains failing
xcheck              PASS    with its broken cases failing
views               PASS    GDS, LEF, Liberty per corner, netlists, SPEF, SDC,
                            each checked against the block
views-cases         PASS    each damaged view fails its check
rc-check            PASS    total error -0.1, +0.5, +3.2, +5.1% on Metal2 to
                            Metal5 for the table in use (runs/rc_fit.rst)
margins-check       PASS    no endpoint meeting a margin in use failed after
                            extraction (runs/stage_margins.rst)
==================  ======  ====================================================

The three clock misses are the own rows of ``signoff/pending``. They have
the cause traced in runs/cts_row_crossing.rst: clock nets that cross the
south octave SRAM row are routed two to four times their span around the
rows, which the tree stage's estimate does not see. The hand-off views of
this run were built in the same checkout by the ``views`` step, from its
final database.

5 What was not run
------------------

Flat timing across a hierarchy does not apply to this flat block. No other
step of ``make signoff`` was skipped.

6 Run release_1_0
-----------------

``RUN_NAME=release_1_0 make signoff RECORD=1`` in a fresh clone with an empty
build, 8 threads a stage, ended with ``SIGNOFF FAIL``, so ``signoff run
--release`` was not run. It was the second attempt; the first, on 25
December, stopped in the ECO (section 7).

6.1 How the run went
~~~~~~~~~~~~~~~~~~~~

The clone started from an empty build at commit b19575c (the SRAM clock
lead's trim stage) at 00:14 and built every stage to the routed database.
The ECO's single round, tried meanwhile on the first attempt's routed
database (run eco_trial), had left 17 pins over their transition limit, so
the ECO was rewritten to work in rounds (commit 63f0c73). That commit was
pulled into the clone two minutes into the ECO, the ECO was stopped and
``make signoff RECORD=1`` was started again there; make rebuilt only the ECO
and the stages after it, since no other stage's inputs had changed. The
sign-off and the own checks therefore judge the flow of commit 63f0c73. A
commit that only removed two pending rows followed later and was not part of
this run.

Stage times come from the file times of the saved databases; the clone ran
beside another full run and a trial, about 16 to 24 threads on 15 cores, so
they are longer than the stages alone would take.

=================  ============  ===================================================
Stage              Time          Result
=================  ============  ===================================================
synth to power     35 s          46,544 cells after synthesis
grid
global_place       7 min 16 s
detail_place       2 min 57 s    worst setup slack +0.64 ns with the 2.03 ns margin
cts                19 min 19 s   14 SRAM clock pins led by 0.704 to 0.793 ns
groute             16 min 48 s   WNS -0.90 ns, TNS -1.20 ns, hold 0.00 ns, no
                                 overflow
route              54 min 35 s   0 router markers, 0 antenna nets
eco                1 h 7 min     three rounds, see section 2
finish             2 min         GDS, DEF, netlist, SPEF, picture
own checks and     56 min        section 3 and 4
sign-off
=================  ============  ===================================================

The whole run took 3 hours 58 minutes of wall time.

6.2 ECO rounds
~~~~~~~~~~~~~~

Each round's figures are those of its extraction before the repair, timed
with the kit's cell Liberty:

=====  =========  =========  =========  =====  ===========  ==========  ============
Round  Setup ns   Hold slow  Hold fast  Slew   Capacitance  Buffered    Nets rerouted
=====  =========  =========  =========  =====  ===========  ==========  ============
1      -0.617     +0.092     -0.007     185    2            89          309
2      -0.061     +0.241     +0.044     30     1            7           47
3      -0.071     +0.242     +0.067     27     1            0           12
after  -0.053     +0.242     +0.067     0      0
=====  =========  =========  =========  =====  ===========  ==========  ============

Round 3 buffered nothing: its 27 pins lay on nets that earlier rounds had
buffered, and the round's script skipped those. The reroute of 12 nets
cleared them all on the last extraction. The flow's final report, with
sign-off's cell Liberty, read the same worst setup slack as sign-off.

6.3 Sign-off
~~~~~~~~~~~~

``SIGNOFF FAIL derby_dmap (not signed off): 26 passed; failed: slack, clocks,
electrical; not applicable: frozen, rebuilt, levels, faults, record``, after
2,855 s with 8 jobs. DRC (2,613 s), LVS, antenna, IR drop, routing, macros,
equivalence, gate-level simulation, coverage, mutants and the goals
(die area included) passed. The failed lines:

- ``fail pending/slew/*: nothing fails under the pending row
  derby_dmap:electrical:slew/*: remove the row``: transition, capacitance and
  fanout were met everywhere.
- ``fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending
  row``: setup was met, +0.193 ns at slow in func. Both rows were removed
  after the run.
- ``fail port_skew/func/slow_1p08V_125C/clk_core: 0.56074 ns (at most 0.5),
  u_octave.op_clear[5]$_DFF_PN0_/CLK at 2.609, mean 2.049; 1 of 125 port
  registers over``.
- ``fail slew/func/typ_1p20V_25C: 361.58 ps (at most 150),
  u_tie.relative_base[41]$_DFF_P_/CLK; 2 of 9263 pins over``, and the same in
  shift. That register hangs on the upper net ``clknet_7_54_0_clk_core_regs``
  beside its leaf buffers.

Figures: setup +0.193 ns at slow, +2.893 ns at typical, +3.249 ns at fast
(shift +7.444 ns); hold +0.079 ns at fast, +0.157 ns at typical, +0.278 ns at
slow; clk_core mean arrival 2.049 ns at slow, skew 1.011 ns; power 86.85 mW;
IR drop 0.052%; cell area 1,177,707 um2 (58.8%); wire 4.43 m; 0 DRC
markers. runs/signoff.csv holds them.

6.4 Own checks
~~~~~~~~~~~~~~

==================  ======  ====================================================
Step                Result  Figures
==================  ======  ====================================================
clock-checks        FAIL    clock slew 0.685 ns at clkbuf_leaf_21_clk_core/A at
                            slow (0.5 allowed), fed by a sg13g2_buf_16 over about
                            520 um; 2 register clock pins over 0.150 ns at
                            typical. Insertion up to 2.900 ns at slow (2.7
                            allowed) on 203 octave registers. SRAM clock leads
                            0.798 to 1.188 ns, 12 of 14 pins outside 0.70 to
                            0.80 ns
clock-check-cases   PASS    the bad layouts fail both checks (1,915 s)
floorplan-final     PASS
scan-shift          PASS    every chain, with its bad chains failing
xcheck              PASS    with its broken cases failing
views               PASS    GDS, LEF, Liberty per corner, netlists, SPEF, SDC
views-cases         PASS    each damaged view fails its check
rc-check            PASS    total error +0.3, +0.5, +2.5, +4.0% on Metal2 to
                            Metal5 for the table in use (runs/rc_fit.rst)
margins-check       PASS    no endpoint meeting a margin in use failed after
                            extraction (runs/stage_margins.rst)
==================  ======  ====================================================

The layer RC table and the stage margins were thus measured on a run that
used them. The clock misses have one cause: on the octave side the tree's
upper nets are single ``sg13g2_buf_8`` stages on 0.26 to 0.30 pF of routed
wire (``clkbuf_3_3_0``, ``5_15_0`` and ``7_61_0`` on the path to
``u_octave.u_terms.read_select[25]``), so the octave registers' clock
arrived up to 0.45 ns later than after the tree, and the SRAM leads, set
against those registers at the tree, grew with it. The leads after the tree
had all been within 0.704 to 0.793 ns.

6.5 What followed
~~~~~~~~~~~~~~~~~

Commit aefa1e9 makes the ECO set the clock on the extraction (next size for
a clock buffer whose net reaches a load over 0.2 ns of slew, buf_4 stages
ahead of a macro's clock buffer where its lead is over 0.80 ns), and
commit feb3685 gives a leaf buffer to a register on an upper clock net, and
a stronger buffer to a net that an earlier round buffered. Run
closure_eco_clock judged them on this run's routed database, with SIGNOFF
PASS (runs/closure_eco_clock.rst).

7 First attempt
---------------

The first attempt started from an empty build at commit 4679a86 on
25 December. Three faults stopped the global-route and ECO
stages; each was fixed in the stopped stage's script, pulled into the same
clone, and make signoff was started again there.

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
                           its neighbours' centre. Fixed in e782206: the rounds always
                           legalize.
=========  ==============  =================================================================

That attempt's tree left capture SRAM 0 at a lead of 0.857 ns after 32
trials: the taps within 550 um gave either that or under 0.4 ns. Commit
b19575c lets a branch carry a trim buffer; the tree of the second attempt set
all 14 pins within 0.704 to 0.793 ns. Its global route read WNS -0.09 ns and
hold -0.16 ns, against -0.90 ns and 0.00 ns in the second attempt, whose
tree differs only in the SRAM branches.
