<!-- ========================================================================
     README.md : Derby-DMAP block repository
     ======================================================================== -->

# Derby-DMAP

Derby-DMAP is a SONET/SDH-over-OTN demapper block with wander and
jitter-transfer measurement, for IHP SG13G2 at 115 MHz. The requirements
plan up to 16 clients and accept 12 to 16, and the block is built for 12. A
time-shared DPLL updates one client per core clock cycle and sends each
client's 32-bit frequency word to the clock synthesizer every 12 cycles.
Every update also gives a TIE sample, which feeds a lock-in correlator, an
octave engine that keeps TDEV and MTIE in six two-port SRAMs, and a
128-sample capture per client in two single-port SRAMs. A 50 MHz register
port configures the block and reads its results. The block is built by the
project's own Yosys and OpenROAD Tcl flow, one script per stage, driven by
make.

![Final layout of run release_1_5](runs/layout.png)

The picture is drawn by flow/layout_image.py from the final layout of run
release_1_5. The six octave SRAMs sit in two rows along the north edge
with the fenced octave engine (orange) between them, the main logic (blue)
fills the middle band, the two capture SRAMs sit on the south edge, and the
clock tree's cells are drawn as dots.

## Status

The releases and their sign-off verdicts are given below. Only SIGNOFF PASS
of the machine's `signoff` is signed off.

| Release | Commit | Run | Verdict | Open |
|---|---|---|---|---|
| 1.5 | 03431bc (flow), records at the commit that adds runs/release_1_5.rst | release_1_5 | `signoff run --release -j 12` in a fresh clone at 6ac032e: SIGNOFF PASS, 30 groups, about 14 min (runs/release_1_5.rst, section 6); in `make signoff`: SIGNOFF PASS, 28 groups, with the kit's full DRC deck | none of the block's own checks fails; capture SRAM 0's clock lead (0.795 ns) lies 5 ps inside its window |
| 1.4 | cc2be25 (flow), records at the commit that adds runs/release_1_4.rst | release_1_4 | own `signoff run` in `make signoff`: SIGNOFF PASS, 28 groups; the release check was not run | own insertion check: 6 of 14 SRAM clock pins outside 0.70 to 0.80 ns (0.695 to 0.813 ns); strict antenna check 0 markers (runs/release_1_4.rst) |
| 1.3 | be031bb (ECO), the RTL and other flow files of 180077e, records at the commit that adds runs/release_1_3.rst | release_1_3 | `signoff run --release -j 4` in a fresh clone at 6f65d13: SIGNOFF PASS, 30 groups, 1,115 s (runs/release_1_3.rst, section 3) | its GDS breaks the kit's antenna rule on octave SRAM 0's `A_ADDR[8]` (250 on Metal2 against 200) when the SRAMs' own gates are read and a diode or driver counts only from the metal that joins it; the strict antenna check was made after it and not run on its GDS here. Fast hold +0.021 ns, capture SRAM 1's lead inside its window by about 1 ps |
| 1.2 | 180077e (RTL and flow), records at the commit that adds runs/release_1_2_b.rst | release_1_2_b | `signoff run --release -j 4` in a fresh clone at 6afd031 and again at a85bf65: SIGNOFF PASS, 30 groups (runs/release_1_2_b.rst, section 3) | own insertion check: capture SRAM 1 leads by 0.700 ns, under 0.70 by less than 0.5 ps |
| 1.1 | b2aa77d (stages before the ECO), 47fee50 (ECO and later), records 0598bbf | release_1_1_b | `signoff run --release -j 4` in a fresh clone: SIGNOFF PASS, 30 groups, 2,008 s (runs/release_1_1_b.rst) | own insertion check: 6 of 14 SRAM clock pins outside 0.70 to 0.80 ns |
| 1.0 | 1ece698, records bf81907 | release_1_0_b | `signoff run --release` at bf81907: SIGNOFF PASS, 30 groups (runs/release_1_0.rst) | own clock checks fail on three counts, and a remake from a clean checkout failed sign-off |

Release 1.5 is the first layout of the flow in which the SRAM clock pins'
antenna diodes are in place when the tree stage settles the leads, with the
lead aims refitted on release 1.4 and an ECO that times resizes of each
branch's clock buffers on its own extraction. Run release_1_5 made it from
an empty build folder; its stages up to detailed route ran at ad747cb, whose
inputs to those stages equal 03431bc's, and its ECO, finish, own checks and
sign-off at 03431bc, which took the earlier stages by their content hashes.
An ECO of the same routed database at ad747cb, whose lead step did not yet
resize buffers on nets of 100 um or more, left octave SRAM 0 at 0.814 ns
(runs/release_1_5.rst, section 2). All 14 SRAM clock leads lie within 0.717
to 0.795 ns, every own check passes, and the strict antenna check finds no
marker on its GDS.

Release 1.2 lays out the frame-start repair, in which CAP_ARM, FREEZE,
FRAME_LOAD, the clear and the MEAS_START origin loads act by the slot-0
edges of the frames that start after the write, and the measurement
window's repair, which keeps the updates at or before a MEAS_START write
out of I and Q (doc/interface.rst, sections 3 and 6.3). Its floorplan holds
the outline frozen at RTL freeze, and its stages repair to the margins
refitted on the first extraction of the routed database (2.18, 2.06 and
0.79 ns), which the margin check holds on run release_1_2_b. An earlier
run of the frame-start repair alone, release_1_2 at 3f0b48e, failed sign-off
on die area, since its floorplan still sized the die from the synthesized
area (runs/release_1_2.rst).

Every release stays buildable from its commit by `make signoff` in a fresh
clone with an empty build folder: release 1.0 at 1ece698, release 1.1 at
47fee50, whose flow files before the ECO equal those of b2aa77d, and release
1.2 at the commit that adds runs/release_1_2_b.rst, whose RTL and flow files
equal those of 180077e. Release 1.3 is `make signoff` at be031bb, but run
release_1_3 took the stages before the ECO from release_1_2_b's build by
their content hashes, and no run of be031bb from an empty build folder has
been made. Release 1.4 is `make signoff` at cc2be25 and release 1.5 at
03431bc. No release was made by an ECO or metal change on an earlier
release's database, so no such script or patch stands apart from the flow.
Release 1.0 did not come out the same when made so again (see below).

The RTL was frozen at commit 5f7252e. The changes since are the split add
of the term counters (a9a0612, runs/closure_signoff_fifth.rst) and the
frame-start repair (a7921ee, 1ed9f45), whose failing case the bench's
capture and clear_read runs show on the earlier RTL (38 and 16 failed
checks at ef3c94a), and the measurement window's repair (180077e), which
keeps the updates at or before a MEAS_START write out of the window, whose
failing case the tone run's start sweep shows on the earlier RTL (144
failed checks at 7a7dd4c). A later RTL change needs a reason from a report,
a review or a failing test.

## Targets

The targets against the measured results of release 1.5 are given below.
Every figure is from run release_1_5 (flow at 03431bc, runs/release_1_5.rst).

| Target | Limit | Measured in run release_1_5 |
|---|---|---|
| Core clock, setup | 8.695 ns (115 MHz) | +0.685 ns at slow, +3.190 ns at typical and +3.488 ns at fast in func, +7.464 ns in shift at slow |
| Core clock, global route | nearly met before detailed routing | setup met after repair (worst negative slack 0), hold +0.09 ns, no overflow |
| Hold | 0 ns at slow and fast | +0.142 ns at slow, +0.108 ns at typical, +0.058 ns at fast |
| Update interval per client | at most 16 cycles | 12 cycles (sign-off bench) |
| Slot to frequency word | at most 8 cycles | 5 cycles (sign-off bench) |
| Core insertion delay | at most 2.7 ns at slow | latest register 2.307 ns with 5% OCV (own check), sign-off's clk_core arrival 1.919 ns |
| Clock slew | 0.5 ns at every clock pin, 150 ps at register pins at typical | 0.192 ns at slow at `u_octave.u_terms.selected_count[27]/CLK` (own check), 116.9 ps at register pins |
| Port skew | 0.5 ns | 0.258 ns |
| SRAM clock lead | 0.70 to 0.80 ns | 14 of 14 pins within, 0.717 ns (octave SRAM 5) to 0.795 ns (capture SRAM 0) |
| Starting utilization, aspect ratio | 54%, 1.4:1 | the outline frozen at 54% and 1.4:1 at RTL freeze, 54.28% for this netlist; floorplan check passed (within 0.5 points, aspect 1.400) |
| Die area | at most 4,139,320 um2 | 4.13931e6 um2 (sign-off's figure), die-area goal passed |
| Cells after synthesis | 1.5 times the plan (sign-off size) | 46,732 (sign-off's count), size group passed |
| Line and branch coverage | 90% | 99.7% and 99.7% |
| Mutants caught | 85% of 30, 70% of 20 control | 100% and 100% |
| Static IR drop | 3% per rail | 0.049% (0.59 mV) |
| Power | no limit | 86.82 mW at typical (clock 14.50, sequential 35.47, combinational 21.52, SRAMs 15.33 mW) |
| Transition, capacitance, fanout | Liberty and SDC limits | no violation |
| Routing | signals on Metal1 to Metal5, no overflow | no overflow, 0 router markers, routing group passed |
| DRC, LVS, antenna | no violation | sign-off's DRC (862 rules, density not checked), LVS and antenna groups passed; the strict antenna check found 0 markers on final.gds |
| Layer RC | within 10% of extraction by total error | rc-check passed, Metal2 to Metal5 within -0.6% to +2.2% (runs/rc_fit.rst) |
| Stage margins | no endpoint that meets a margin fails after extraction | margin check passed with 2.18, 2.06 and 0.79 ns in use, on the first extraction of the routed database, its damaged case failing (runs/stage_margins.rst) |

## Own checks

`signoff` judges the block, and the project's own scripts cover what it
does not measure. `make signoff` runs them on the final layout and fails
where one fails. In run release_1_5 it ended with `signoff: 17 passed, 0
failed` (runs/release_1_5.rst, section 5). The results are given below.

| Script | Checks | Run release_1_5 |
|---|---|---|
| scripts/xcheck.sh | Four-state simulation: no control output unknown after reset, no SRAM port collision | passed, its broken cases failing |
| scripts/scan_shift.sh | Shift through every scan chain of the netlist | passed on the final netlist, its bad chains failing |
| checks/floorplan.tcl | Utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers, no TopMetal2 shape | passed on the final layout, 9,343 of 9,343 scan flops on chains |
| checks/clock_slew.tcl | Slew at every clock pin, corner and mode against 0.5 ns | passed: 0.192 ns at slow at `u_octave.u_terms.selected_count[27]/CLK`, register clock pins at most 0.117 ns at typical |
| checks/insertion.tcl | clk_core insertion against 2.7 ns, SRAM clock lead against 0.70 to 0.80 ns | passed: latest register 2.307 ns, every SRAM lead within 0.717 to 0.795 ns |
| checks/cell_lists.tcl (make cell-lists) | No cell of `tech(dont_use)` outside its allowed use | passed, 188,515 cells |
| checks/antenna_strict.sh (make antenna-strict, make antenna-strict-cases) | The kit's antenna deck with a diode or driver counted only from the metal that joins it | 0 markers on final.gds (1,166 s on 4 threads); the diode joined only through Metal3 failing and the one joined on Metal2 passing |
| checks/views_*.tcl, checks/views_netlist.py | Hand-off views against the block | passed, each damaged view failing |
| flow/rc_fit.py (make rc-check) | Layer RC in use within 10% of extraction | passed, the table a quarter high failing |
| flow/margins.tcl (make margins-check) | No endpoint that meets a stage margin fails on the first extraction of the routed database | passed with 2.18, 2.06 and 0.79 ns in use, its damaged endpoint failing at every stage |
| formal/saturation.sh (make formal, make formal-mutants) | Saturation proofs of the TDEV accumulator and term counters, and their mutated bounds | passed, every mutated bound failing |
| scripts/eco_repeat.sh (make eco-repeat) | Two ECO runs on one routed database give the same DEF | passed: `make eco-repeat ECO_FIRST=build/flow/eco.odb` beside run release_1_5's ECO gave a DEF equal to release_1_5's (188,515 components), the copy with one component moved failing |

The clock checks and the floorplan check also failed their bad layouts, as
they must. No item is pending, so the project has no `signoff/pending` file.

## Open items and known weaknesses

- The SRAM clock leads are settled in three places. The tree stage and global route aim at 0.75 ns plus offsets fitted on run release_1_4 (doc/flow.rst, section 5.7), but in run release_1_5 the shift from the global-route estimate to extraction spread from -0.05 to -0.18 ns over the eight macros, more than the 0.09 ns window, so three branches were left to the ECO (runs/release_1_5.rst, section 1). The ECO sets leads in its first two rounds only and acts on leads outside 0.705 to 0.795 ns, and a lead that a later round, the antenna repair or fill moves is not set again: capture SRAM 0 ended at 0.795 ns, 5 ps inside the window, with no change to its branch.
- The ECO times its resizes on the extraction in hand, but the resized cell's nets are routed again unseen. Resizes of buffers between short nets have come within 0.012 ns of their timed change; resizes on nets of 400 to 650 um moved leads by 1.2 to 3.5 times their timed change (-0.061 against -0.053 ns and -0.139 against -0.040 ns in run release_1_5, -0.112 and -0.116 against -0.050 and -0.040 ns in trial eco_lead_apply), and why the rerouted nets come out slower was not traced. In run release_1_5 the second round set octave SRAM 3 back from 0.665 to 0.742 ns; a second miss of that size would have been left (runs/release_1_5.rst, section 3).
- The ECO's stage step assumes 0.16 ns (measured on run release_1_0_b) and its root-rule step 0.022 ns a net (trial branch_spacing); in release_1_4 the root rule moved the capture leads by 0.002 and 0.004 ns, so a lead too short by more than a resize can reach has no reliable step.
- The global-route repairs count the macro diodes as fanout loads and split tie nets, legalization puts some diodes up to 93 um from their SRAM pins where the pins crowd, so a diode counts as beside its pin within 100 um, and each ECO round adds about 30 diodes for pins that its buffers took onto new nets (doc/flow.rst, section 4.10; 2,746 placed at global route in run release_1_5, 52 after its repairs, 29 and 30 in its ECO rounds).
- Fast hold is +0.058 ns, on `u_capture.write_value[9]` into capture SRAM 1's `A_DIN[9]`; the ECO repairs hold to 0.05 ns on its own extraction, so fast hold ends near that margin rather than at one chosen for the chip.
- The bench bounds the edge at which a write takes effect to a window of 3 to 5 edges from the register port; the freeze sweep has no check of its own that every offset was reached, and its clean reference writes rest on the bridge's usual latency.
- The tone run's start sweep holds every client phase at 0 (no records, FREQ_INIT 0), so origins are loaded only with the DPLL idle; with every edge a wrap it meets one tone angle alone (sine -101, cosine 32767); every start is written in IDLE, none in RUN or STOPPING; and it finds the start's edge from the capture memory, so a capture fault would show as a sweep failure rather than pass unseen.
- CI (`.ci/run` in a fresh clone with an empty HOME) passed at 03431bc (`ci: 5 passed, 0 failed`, steps 1,082 s). CI stops at global placement, so the clock tree, routing and the ECO are not part of it.
- OpenSTA's violation count treats a limit slack within about 1 fF as zero, so the ECO judges a five-decimal listing instead, and its stop on a short or unreadable listing has not been seen to act (runs/release_1_1.rst, section 5, and doc/flow.rst, section 4.12).
- Two ECO runs on one routed database differed in release 1.0; after two causes in the script were removed, the ECO repeat has given equal DEFs in runs release_1_1, release_1_3 and release_1_5, but which cause acted was not traced (doc/flow.rst, section 4.12).
- Run release_1_5 took about 30 min to the clock tree, 10 min of global route, 70 min of detailed route, 47 min of ECO (19 of them in the antenna repair) and 53 min of own checks and sign-off side by side, of which sign-off's DRC group took 2,720 s (runs/release_1_5.rst, section 1).
- The stage margins in use (2.18, 2.06 and 0.79 ns) are each the worst loss of one run, release_1_2, and placement and the tree stage cannot reach them, so the check judges only the endpoints that do. The placement estimate's bias (signal capacitance a quarter low, wire delay half again high) was measured but not fitted out (doc/flow.rst, section 5.5, runs/trial_a12.rst, runs/release_1_0_timing.rst, section 4).
- The ECO names the buffers that it inserts, because `insert_buffer` without names crashed OpenROAD (signal 11) and rebuffering failed on those nets with RSZ-0075 (doc/flow.rst, section 4.12).
- The TDEV accumulator and term counter saturation are proven on their units (`make formal`) rather than reached by the testbench, and the TDEV proof takes the unit's square as given (doc/design_review.rst, section 1, finding 17).
- The testbench cannot show a same-cycle SRAM port collision, which the X-check monitor covers instead (doc/design_review.rst, section 1, finding 16).
- Of the findings on the two-tree clock, the strips beside the rows are not blocked and no skew window holds the registers on paths between the trees (doc/design_review.rst, section 2).
- Of the findings on the gate trunk, the trunk is not repeated beyond 800 um, no window holds each gate's lateness, and no check counts clock buffers without loads (doc/design_review.rst, section 3).
- Sign-off did not check density, and the release check does not run the kit's extra DRC rules on a release of over 10,000 cells; sign-off within `make signoff` ran the full deck on release 1.5's GDS (runs/release_1_5.rst, sections 5 and 6).
- Earlier releases keep the misses listed in the status table: release 1.0 made again from a clean checkout failed sign-off on 26 slew pins that its ECO handed over, met setup only on the platform's older cell library, and failed its own clock checks on three counts (runs/release_1_0.rst, section 4, and doc/flow.rst, sections 3.1 and 4.12); releases 1.1 to 1.3 were signed off without the kit's extra DRC rules; and release 1.3's GDS breaks the kit's antenna rule at octave SRAM 0's `A_ADDR[8]`.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | The plan: units, pipeline, memories, size, clocks, budgets, floorplan, power grid, clock tree, scan |
| doc/interface.rst | Ports, formats, reset outcomes, ordering rules and the register map |
| doc/integration.rst | What the chip must provide around the block, with the figures of release 1.5 |
| doc/flow.rst | The flow: stages, settings and their derivation, checks, run costs |
| doc/design_review.rst | Faults found in the plan, their fixes and covers |
| runs/ | The run table (runs.csv), sign-off figures (signoff.csv) and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, SymbiYosys
with Z3 (for `make formal`), Python 3 and the IHP SG13G2 PDK under
`$PDK_ROOT` with the flow's platform files under `$FLOW_HOME`. `.ci/run`
installs the Debian packages it uses and checks that the others are present.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off function group, the X-check with its broken cases, the
strict antenna check on its bad and good layouts, the flow through global
placement with the floorplan and scan check and its
damaged case, and early sign-off of the placed database. It ends with a line
`ci: N passed, N failed`.

| Target | Does |
|---|---|
| `make place`, `make cts`, `make route`, `make eco`, `make finish` | The flow to detailed placement, the clock tree, routing, the ECO, and the final database with GDS, DEF, netlist, LEF, SPEF and picture |
| `make views` | Hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode), each checked against the block |
| `make cell-lists` | Barred-cell check on the final layout |
| `make antenna-strict`, `make antenna-strict-cases` | The kit's antenna deck, with a diode or driver counted only from the metal that joins it, on the final GDS (about half an hour), and on a bad and a good small layout |
| `make eco-repeat` | Two ECO runs on one routed database must give the same DEF. `ECO_FIRST=FILE` names an earlier result, so that one run is enough |
| `make hold-cells` | Which paths carry the hold cells of the final layout |
| `make clock-estimate` | The placement estimate of the clock against the own extraction of the final layout |
| `make formal`, `make formal-mutants` | Saturation proofs, and their mutated bounds, which must fail |
| `make rc-check`, `make margins-check` | Layer RC and stage margins in use held to their rules on the final extraction |
| `make signoff` | Everything from a clean checkout, the own checks and the whole sign-off run. `RUN_NAME=name make signoff RECORD=1` records the run in runs/signoff.csv |

Results go to `build/`, which is best made a link to a cache folder. The
history of every run is in runs/runs.csv and the records under runs/.
