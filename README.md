<!-- ========================================================================
     README.md : Derby-DMAP block repository
     ======================================================================== -->

# Derby-DMAP

Derby-DMAP is a SONET/SDH-over-OTN demapper block with wander and
jitter-transfer measurement, for IHP SG13G2. A time-shared DPLL updates one
of its 12 clients per cycle of the 115 MHz core clock and sends each client's
32-bit frequency word to the clock synthesizer every 12 cycles. Every update
also gives a TIE sample, which feeds a lock-in correlator (I and Q at the
injected jitter tone), an octave engine that keeps TDEV and MTIE per client
and octave in six two-port SRAMs, and a 128-sample capture per client in two
single-port SRAMs. A 50 MHz register port configures the block and reads its
results. The block is built with the team's own Yosys and OpenROAD Tcl flow,
one script per stage, driven by make.

![Floorplan and placement of run release_1_1_b](runs/layout.png)

The picture is drawn by flow/layout_image.py from the final layout of run
release_1_1_b (release 1.1, commit 47fee50): the six octave SRAMs
in two rows along the north edge with the fenced octave engine (orange) in
the channel between them, the main logic (blue) in the middle band, the two
capture SRAMs on the south edge, and the clock tree's cells as dots.

## Status

**Release 1.1** is run release_1_1_b (runs/release_1_1_b.rst): `make
signoff RECORD=1` in a fresh clone from an empty build folder, whose stages
before the ECO ran at commit b2aa77d and whose ECO and later stages ran at
commit 47fee50 (the two differ only in `flow/eco.tcl` and documents). The
run was stopped once during routing and once, by the end of a session,
during the ECO; the record says how it went on. Sign-off gave **SIGNOFF
PASS** (28 groups) on the kit's cell Liberty: setup +0.336 ns and hold
+0.056 ns at the worst corner, no transition, capacitance or fanout
violation, LVS and DRC clean, power 85.97 mW at typical. The records of
the run are in commit 0598bbf, and `signoff run signoff/derby_dmap.toml
--release -j 4` on that commit, in a fresh clone beside the project's lock
with a copy of the run's build folder, gave **SIGNOFF PASS derby_dmap: 30
passed** (lock and record included) in 2,008 s. Release 1.0's `--release`
verdict (commit bf81907) stands for release 1.0.

Signed off with release 1.1 besides sign-off's groups: no barred cell
outside its allowed use (186,673 cells), one clock net across the south
octave row, the own clock slew check (0.386 ns at slow, 0.5 allowed;
release 1.0: 0.681 ns) and the latest clk_core register (2.209 ns at slow
with 5% OCV, 2.7 allowed; release 1.0: 2.734 ns). Every own check passed
but one.

Open on release 1.1: 6 of the 14 SRAM clock pins lead their registers
outside 0.70 to 0.80 ns (octave SRAMs 0 and 3 at 0.669 and 0.639 ns,
octave SRAM 5 at 0.817 ns), so the own insertion check fails, `make
signoff` ends with `signoff: 14 passed, 1 failed`, and `own:insertion`
stays in `signoff/pending` after six attempts. runs/clock_estimate.rst
traces the short leads to the placement estimate on which the tree stage
settles them. After the release, the tree stage's lead aims were fitted to
that estimate's measured offset; on release 1.1's placement the fitted tree
brought all 14 leads into the window on the extracted routed database
(runs/lead_aims.rst), but that layout has not been through the ECO and
sign-off, so the item stays open. A whole `make signoff` took about 9 hours in
this run (7 h 37 min of flow, then 89 min of sign-off).

**Release 1.0** was made by run release_1_0_b: `make signoff RECORD=1` from
a fresh clone and an empty build at commit 1ece698 gave **SIGNOFF PASS**
(29 groups), and `signoff run --release` at commit bf81907, which adds
that run's records, gave **SIGNOFF PASS** (30 groups, the record
included). runs/release_1_0.rst records the run, and the release stays
buildable from its commit. It has two kinds of open items, which release
1.1 was made to close.

- **It did not repeat.** `make signoff` from a clean checkout and an empty
  build at bc4ff91, whose flow is that of 1ece698, ended in SIGNOFF FAIL
  (electrical: 26 pins over the 1.2 ns slew limit at slow, worst
  `ANTENNA_148/A` at 1.605 ns). Its ECO had reported those violations and
  gone on to the GDS, and from the ECO's first repair on the run differed
  from release_1_0_b. The layout also held 120 `sg13g2_buf_1`, a cell that
  the technology set-up bars from signal use, because `repair_hold` lifted
  the bar after its first run. Sign-off then read the flow platform's older
  copy of the cell library, on which the released layout reads +0.152 ns of
  setup at slow; on the kit's library, which the flow uses, it reads
  -0.094 ns.
- **The own clock checks miss on three counts** on the released layout
  (checks/insertion.tcl and checks/clock_slew.tcl, which sign-off does not
  make): the latest clk_core sink at 2.734 ns at slow with 5% OCV (2.7
  allowed), octave SRAMs 4 and 5 led by 0.663 and 0.665 ns (0.70 to 0.80),
  and 0.681 ns of slew at one leaf buffer's input (0.5 allowed). All three
  come from the 44 clock nets that crossed the south octave SRAM row
  (runs/cts_row_crossing.rst).

The targets against the measured results, by run:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.695 ns (115 MHz) | +0.336 ns at slow, func; +3.023 ns at typical, +3.336 ns at fast; shift +7.417 ns | release_1_1_b |
| Core clock, global route | nearly met before detailed routing | no negative setup slack (worst +0.096 ns), hold +0.10 ns, no overflow | release_1_1_b |
| Hold | 0 ns at slow and fast | +0.056 ns at fast, +0.146 ns at slow | release_1_1_b |
| Update interval per client | at most 16 cycles | 12 cycles | sign-off bench, release_1_1_b |
| Slot to frequency word | at most 8 cycles | 5 cycles | sign-off bench, release_1_1_b |
| Core insertion delay | at most 2.7 ns at slow | latest sink 2.209 ns with 5% OCV (own check); sign-off's clk_core arrival 1.930 ns | release_1_1_b |
| Clock slew | 0.5 ns at every clock pin; 150 ps at register pins at typical | 0.386 ns at octave_gate_feed_0/A at slow (own check); 109 ps at register pins at typical | release_1_1_b |
| Port skew | 0.5 ns | 0.144 ns | release_1_1_b |
| SRAM clock lead | 0.7 to 0.8 ns | 8 of 14 pins within; octave SRAMs 0 and 3 at 0.669 and 0.639 ns, octave SRAM 5 at 0.817 ns (miss, own check) | release_1_1_b |
| Starting utilization | 54% | 54.06% at floorplan | signoff_third |
| Aspect ratio | 1.4:1 | 1.400 | signoff_third |
| Outline | die area at most 4,139,320 um2 | die 2401.44 x 1723.68 um (4,139,314 um2), core 2381.28 x 1701.00 um | release_1_1_b |
| Cells after synthesis | 1.5 times the plan (sign-off size) | 46,544 (sign-off counts 46,536) | release_1_1_b |
| Line and branch coverage | 90% | 99.7% and 99.7% | sign-off coverage, release_1_1_b |
| Mutants caught | 85% of 30, 70% of 20 control | 100% and 100% | sign-off mutants, release_1_1_b |
| Static IR drop | 3% per rail | 0.048% (0.58 mV) | release_1_1_b |
| Power | | 85.97 mW at typical on the workload run (clock 13.96, sequential 35.41, combinational 21.24, SRAMs 15.36 mW) | release_1_1_b |
| Transition, capacitance, fanout | Liberty and SDC limits | met | release_1_1_b |
| Routing | signals on Metal1 to Metal5, no overflow | 0 overflow, 0 router markers, nothing on TopMetal1 or TopMetal2 | release_1_1_b |
| DRC, LVS, antenna | no violation | DRC 0 markers, LVS clean, no antenna net | release_1_1_b |
| Layer RC fit | within 10% of extraction on average | total error -0.2, -1.0, +1.8, +3.7% on Metal2 to Metal5 for the table in use, fitted on signoff_third (runs/rc_fit.rst) | release_1_1_b |
| Stage margins | from the run records | 2.03, 1.70 and 0.94 ns in use; no endpoint meeting them missed after extraction (runs/stage_margins.rst) | release_1_1_b |

Known weaknesses and open items:

- Release 1.0's clock tree placed buffers as if the SRAM rows were open, so
  44 clock nets crossed the south octave row and were routed around it. The
  planned tree of release 1.1 crosses once; its runs are described in
  runs/planned_tree.rst, runs/release_1_1.rst and runs/release_1_1_b.rst,
  and release 1.1 is its signed-off layout.
- The ECO did not repeat exactly on one routed database: in release_1_0_b
  its first round inserted its buffers in another order than in
  closure_eco_clock. Two causes were found in the script and removed (it
  read sign-off's parasitics where a newer SPEF lay in the build folder,
  and it took pins in the order of their STA handles, which are
  addresses). In run release_1_1 two ECO runs on the same routed database
  gave the same DEF (`make eco-repeat`, 186,674 components).
- Until commit b2aa77d the ECO's rounds ended at the first extraction
  without a timing or limit violation and set SRAM leads only from the
  second round, so in run release_1_1, whose first round came out clean, no
  lead was set. The ECO now sets leads in every round, on the timing after
  its clock sizes, and its first round runs for leads alone. In trial
  eco_lead_trial, on release_1_1's routed database, 6 of the 14 SRAM clock
  pins stayed outside 0.70 to 0.80 ns: octave SRAMs 0 and 3 led by 0.675
  and 0.646 ns, too short, and the ECO of that commit had no change that lengthens a lead
  (`remove_buffers` stopped with GRT-0703 on the routed database, so taking
  a stage out is no longer offered); octave SRAM 5 ended at 0.823 ns after
  two size steps that moved its lead by +0.017 and -0.029 ns against -0.04
  and -0.06 ns expected (runs/eco_lead_trial.rst).
- After release 1.1 the ECO gained a step that lengthens a too-short SRAM
  lead: the branch's long nets take the clock tree's double-spacing rule and
  are routed again (flow/eco.tcl; trial branch_spacing, runs/clock_estimate.rst,
  section 4, lengthened octave SRAMs 0 and 3's leads by 0.047 and 0.043 ns).
  In trial spacing_eco (runs/spacing_eco.rst), the whole ECO with the step
  on release 1.1's routed database, it lengthened those leads by only 0.010
  and 0.037 ns against release_1_1_b's ECO (to 0.679 and 0.676 ns), and 6
  of the 14 SRAM clock pins stayed outside the window, as in release 1.1.
  The flow after release 1.1 differs from the released layout's flow
  (commit 47fee50) in this step.
- Until commit 47fee50 the ECO missed limit violations under about one
  femtofarad: in run release_1_1 its last extraction put an octave SRAM
  read-data pin at 64.58 fF (64 fF allowed), as sign-off did, but OpenSTA's
  `max_capacitance_violation_count` returned 0 and `report_check_types
  -violators` listed nothing. The ECO now judges a listing of the 2,000
  pins nearest their transition and capacitance limits, printed to five
  decimals, each against its own limit, and buffers every driver within 2%
  of a limit. On release_1_1's final layout that test lists A_DOUT[29] and
  octave SRAM 4's A_DOUT[17] over 64 fF and is not clean. Commit b2aa77d,
  which trial eco_lead_trial ran, still read the listing at two decimals,
  so its test could pass a slack that rounds to -0.00. The test's stop on a
  listing too short or a line it cannot parse has not been seen to act.
- The flow of release 1.1 takes far longer than release 1.0's: in run
  release_1_1 the clock tree stage took 48 minutes (21 in release 1.0) and
  detailed routing two hours (51 minutes), whose first four router
  iterations alone took 42 minutes, so the flow alone took
  4 hours 54 minutes to the GDS. The ECO of trial eco_lead_trial took three
  rounds and 3 hours 22 minutes, because every router call, diode rounds
  included, redoes pin access on the whole block and a first pass over the
  die, even for the 30 and 12 nets of its second and third rounds, which
  mended 11 and 2 slew pins left by the reroute before. A whole `make
  signoff` then takes about seven and a half hours. The causes of the
  longer tree and route stages have not been traced.
- On global-route parasitics the planned tree's clock reads far later than
  on extraction: in run release_1_1 the octave SRAM leads were 0.85 to
  1.02 ns at global route and 0.62 to 0.84 ns extracted, and the latest
  register 2.601 ns against 2.372 ns at the tree stage, 2.217 ns extracted
  and 2.209 ns on the final layout. The global-route clock targets, then
  starting values, were missed on 15 counts and only reported
  (`CLOCK_TARGETS=report`) in release_1_1 and release_1_1_b. After release
  1.1 they were refitted on release_1_1's shift to extraction
  (doc/flow.rst, section 5.7), and the tree stage now aims an octave SRAM's
  lead at 0.83 ns and a capture SRAM's at 0.71 ns on the placement
  estimate, for 0.75 ns extracted. In trial lead_aims (runs/lead_aims.rst),
  on release 1.1's placement, the tree settled every macro in five rounds
  and global route met every fitted target, with one endpoint at
  -0.034 ns, and on the own extraction of its routed database all 14 SRAM
  leads lay within 0.70 to 0.80 ns (0.703 to 0.789 ns) and the own
  insertion check passed, before any ECO. The ECO, finishing and sign-off
  have not been run on that database; the fit rests on one tree and one
  placement, and no full run has used it, so the flow after release 1.1
  differs from the released layout's in the tree stage too.
- The ECO's third round buffered nothing in release_1_0 and release_1_0_b,
  because its pins lay on nets that earlier rounds had buffered, whose
  drivers were already the strongest; the reroute cleared them.
- Global route of release_1_0_b read -0.90 ns on the register read mux
  (`u_reg_file.access_rdata[16]`): 2.70 ns of it on one net routed across
  octave SRAM 5, and 0.76 ns of clock skew through two clock nets that
  crossed the row (runs/release_1_0_timing.rst). In run release_1_1 that
  endpoint read +1.086 ns at global route, and the repair left 365
  endpoints short of the 0.94 ns stage margin but none failing (worst
  +0.096 ns, TIE origin registers at the end of 48-bit adder chains). The
  stage margins were computed on the 16 endpoints within 0.5 ns of failing,
  and their loss after the clock tree is hold repair at global route rather
  than a bias of the estimate; the placement estimate's own bias (signal
  capacitance about a quarter low, wire delay about half again too high)
  was measured but not fitted out, and the margins have not been resized.
- The ECO names the buffers that it inserts, because insert_buffer without
  names crashes OpenROAD (signal 11 in the name uniquifier), and rebuffering
  fails on the weak drivers of failing paths (RSZ-0075).
- The TDEV accumulator and term counter saturation branches are not reached
  by the testbench: at full scale the accumulator overflows only after
  786,432 cycles, and a term counter needs 2^34 frames, so both are proven on
  their units instead (`make formal`). The TDEV proof takes the unit's own
  square as given, so the squarer is checked by the testbench alone. The
  integrator saturation is reached by the integrator run; it can occur only
  with KI = 0, because the integrator stays within 0 to 2^32 - 1. The
  testbench cannot show a same-cycle SRAM port collision, which the X-check
  script's monitor covers instead.
- Of the design review's findings on the two-tree clock
  (doc/design_review.rst, section 2), the strips beside the rows are not
  blocked and no skew window holds the registers on paths between the
  trees; global route and the ECO now stop on a second crossing clock net,
  and global route on a crossing routed over 1.5 times its span. Of the
  findings on the gate trunk (section 3), the trunk is not repeated beyond
  800 um (its feed read 0.407 ns of slew at global route in run
  release_1_1), no window holds each gate's lateness at the end of the
  stage, and no check on the final layout counts clock buffers without
  loads.

RTL freeze: the RTL was frozen at commit 5f7252e. One change followed, the
split add of the term counters (commit a9a0612), called for by the path
trace of signoff_fifth in runs/closure_signoff_fifth.rst. Later RTL changes
need a reason from a report, a review or a failing test.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | The plan: units, pipeline, memories, size, clocks, budgets, floorplan, power grid, clock tree, scan |
| doc/interface.rst | Ports, formats, reset outcomes, ordering rules and the register map |
| doc/integration.rst | What the chip must provide around the block, with the figures of release 1.0 (run release_1_0_b) |
| doc/flow.rst | The flow as handed over to the next SG13G2 blocks: stages, settings and their derivation, tables, checks, run costs |
| doc/design_review.rst | Faults found in the plan, their fixes and covers |
| runs/ | Run table (runs.csv) and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, SymbiYosys with
Z3 (for `make formal`), Python 3 and the
IHP SG13G2 PDK under `$PDK_ROOT` with the flow's platform files under
`$FLOW_HOME`. `.ci/run` installs the Debian packages it uses and checks that
the others are present.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off function group (lock, design, bench, mutants, coverage),
the four-state X-check simulation with its broken cases, the flow through
global placement with the floorplan and scan check and its damaged case, and
early sign-off of the placed database. It ends with a line `ci: N passed, N
failed`.

Other targets: `make place` (synthesis to detailed placement), `make cts`,
`make route`, `make eco`, `make cell-lists` (the barred-cell check on the
final layout), `make eco-repeat` (two ECO runs on one routed database must
give the same DEF; `ECO_FIRST=FILE` names an earlier ECO result on it, so
that one run is enough), `make hold-cells` (which paths carry the hold
cells of the final layout), `make clock-estimate` (the placement estimate
of the clock against the own extraction of the final layout), `make formal` and `make formal-mutants` (the saturation
proofs, and their mutated bounds, which must fail), `make finish` (final database, GDS, DEF, netlist,
LEF, SPEF and picture), `make views` (the hand-off views built from the final
database, GDS, LEF, Liberty at slow, typical and fast, netlists with and
without supplies, SPEF per corner and SDC per mode, each checked against the
block), `make rc-check` and `make margins-check` (the layer RC and stage
margins in use held to their requirements on the final extraction), and `make
signoff` (everything from a clean checkout, then the whole sign-off run
beside the project's own scripts; `RUN_NAME=name make signoff RECORD=1` also
records the run's figures in runs/signoff.csv and names the run in the
records). Results go to `build/`, which is best made a link to a cache
folder.

## Own checks

`signoff` judges the block. The project's own scripts cover what it does not
measure. `make signoff` runs them on the final layout and fails where one
fails:

| Script | Checks | Run release_1_0_b |
|---|---|---|
| scripts/xcheck.sh | Four-state Icarus simulation: no control output unknown after reset, no SRAM port collision | passed, with its broken cases failing |
| scripts/scan_shift.sh | Scan shift simulation through every chain of the netlist | passed on the final netlist, every chain, with its bad chains failing |
| checks/floorplan.tcl | Utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers, no TopMetal2 shape | passed on the final layout |
| checks/clock_slew.tcl | Slew at every clock tree pin, at every corner and mode, against 0.5 ns; it also reports, without judging, the register clock pins over 0.150 ns at typical, which sign-off judges | failed: 0.681 ns at clkbuf_leaf_21_clk_core/A at slow (none reported over 0.150 ns at typical; 2 in release_1_0) |
| checks/insertion.tcl | Core insertion delay against 2.7 ns and the SRAM clock lead | failed: up to 2.734 ns on 72 octave registers; 2 of 14 SRAM leads outside 0.70 to 0.80 ns (0.663 and 0.665 ns) |
| checks/views_*.tcl, checks/views_netlist.py | Hand-off views against the block: LEF pins, sides and obstructions, Liberty arcs within 20 ps of the block's own timing per corner, netlists pin by pin, SPEF and SDC read back | passed, each failing on its damaged copy |
| flow/rc_fit.py (make rc-check) | Layer RC in use within 10% of extraction by total error on Metal2 to Metal5 | passed (-0.1 to +5.1%) |
| flow/margins.tcl (make margins-check) | No endpoint that meets a stage's margin in use fails after extraction | passed |
| checks/cell_lists.tcl (make cell-lists) | No cell of tech(dont_use) outside its one allowed use (delay cells placed by hold repair, clock gates in their wrapper); every stage makes the same check before it saves | not in that run; fails on its layout (116 sg13g2_buf_1, from the clock tree stage on); passed on run release_1_1's final layout, failing its barred buffer |
| scripts/eco_repeat.sh (make eco-repeat) | Two ECO runs on one routed database at the pinned thread count give the same DEF; a copy of the first DEF with one component moved by one site must fail the comparison | not in that run (added for release 1.1); passed in run release_1_1 (186,674 components equal), failing its moved component |
| formal/saturation.sh (make formal, make formal-mutants) | SBY proofs with Z3 that the TDEV accumulator clamps at 2^48 - 1 and each term counter at 2^32 - 1, with the clamps covered; with --mutants, the proofs and the testbench's integrator run on copies with a mutated bound, each of which must fail | not in that run (RTL only); passed at 5b6367b (TDEV 9 s, terms 55 s), every mutant failing |

On release 1.1 (run release_1_1_b) every script of the table passed on the
final layout but checks/insertion.tcl, which failed on 6 SRAM leads
(runs/release_1_1_b.rst, section 5). The first eight ran on the final layouts of release_1_0, closure_eco_clock
and release_1_0_b, with the same results but for the figures given; the
last two were added afterwards. The two misses stand in
`signoff/pending` as the project's own rows (own:clock_slew, own:insertion).
Each script is shown to fail on a bad input kept under `tests/cases/` or made
by the script itself: in each run the clock slew and insertion checks
failed their bad layouts (a layout without a clk_reg tree, and one whose
SRAM clock pins hang on leaf nets), and the floorplan check failed the final
layout with one signal wire added on TopMetal2; CI shows the floorplan check
failing on a damaged placed database too. Flat timing across a hierarchy
does not apply, because the block is one flat level.
