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

![Routed layout, run signoff_first](runs/layout.png)

The picture is the final layout of run signoff_first (commit 96c3990):
octave SRAMs in two rows along the north edge with the fenced octave logic
between them, the main logic in the middle band and the capture SRAMs on the
south edge.

## Status

The block is **not signed off**. The RTL is frozen at commit 5f7252e (see
below). Run signoff_first built every stage with `make signoff` in a fresh
clone, from synthesis to the GDS: the clone started at commit 558438d, whose
ECO stage stopped; it was then brought to commit 96c3990, which changed only
the ECO stage, and `make signoff` went on from the routed database of the
same clone to the GDS and the project's own checks. The whole `signoff run`,
both modes and every corner, was run on that GDS beside it with the
configuration of commit 96c3990, and again with `--record` under the
configuration and pending list of commit c49d7d7; make signoff's own sign-off
step was stopped to free the machine for them. Its misses stand in
`signoff/pending`, a row each, with their figures. The figures below name
the run that made them (records in `runs/`).

Sign-off checks of run signoff_first:

| Group | Passed | Failed (in signoff/pending) |
|---|---|---|
| project | lock | |
| function | design, bench, coverage, mutants, gatesim | |
| logic | size, equiv, crossings | rtl (unmatched and unproved registers after synthesis); structure failed on the unread reserved bits of dfr_data, which are now listed under [[allow]] (commit 0091df2) and pass on the same netlist |
| layout | placement, macros, grid, power, ir | routing and lvs (51 nets open at an unconnected diode), antenna (59 nets) |
| decks | drc (kit deck, 862 rules: no marker; density not checked by sign-off) | |
| timing | slack, corners, clocks, constrained, exceptions, sdc | parasitics (the 51 open nets), electrical (39 slew and up to 12 load misses) |

Setup and hold slack are non-negative in both modes at the slow, typical and
fast corners on sign-off's own extraction, and the kit's DRC deck finds
nothing. With the configuration and pending list of commit c49d7d7 and
`--record`, the verdict is **SIGNOFF OPEN**: 23 passed; open: rtl, routing,
antenna, lvs, parasitics, electrical; its figures are recorded in
runs/signoff.csv. With the configuration of commit 96c3990 the same GDS had
given SIGNOFF FAIL, since structure (the reserved dfr_data bits, now listed)
and record (no runs/signoff.csv yet) failed too. The remaining misses come from two
flow faults that this pass found and fixed only in the scripts: the route
stage's diodes were added without global-route guides, so they stayed
unwired, and placement and global route estimated wires with the platform's
layer RC, which extraction showed to be far off (slew misses after the ECO).
Both fixes, and the fitted RC, take effect on the next pass; none of them
has run at full size yet.

The targets against the measured results:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.695 ns (115 MHz) | +0.052 ns at slow, func (u_octave.u_terms read_select to read_value); shift +7.43 ns | signoff_first |
| Hold | 0 ns at slow and fast | +0.093 ns at fast (a scan path), +0.278 ns at slow | signoff_first |
| Core clock, global route | nearly met before detailed routing | WNS -0.25 ns, TNS -1.33 ns, hold -0.09 ns, no overflow | groute_pipelined |
| Update interval per client | at most 16 cycles | 12 cycles | sign-off bench, signoff_first |
| Slot to frequency word | at most 8 cycles | 5 cycles | sign-off bench, signoff_first |
| Core insertion delay | at most 2.7 ns at slow | 1.97 to 2.51 ns after the tree (placement parasitics); 1.02 to 2.88 ns on the final extraction, 147 sinks over (miss; octave term and datapath registers) | cts_pipelined, signoff_first |
| Clock slew | 0.5 ns at every clock pin | 0.548 and 0.520 ns at the inputs of two SRAM clock buffers at slow (miss); registers 0.143 ns at typical | signoff_first |
| SRAM clock lead | 0.7 to 0.8 ns | 0.71 to 0.81 ns after the tree; 0.81 to 1.31 ns on the final extraction (miss) | cts_pipelined, signoff_first |
| Starting utilization | 54% | 54.22% at floorplan | signoff_first |
| Aspect ratio | 1.4:1 | 1.400 | signoff_first |
| Outline | | die 2396.16 x 1719.90 um (4.12 mm2), core 2376.00 x 1697.22 um (4.03 mm2) | signoff_first |
| Cells after synthesis | 1.5 times the plan (sign-off size) | 46,456 (54,468 placed cells at the end, utilization 58.3% with the SRAMs) | signoff_first |
| Line and branch coverage | 90% | 99.7% and 99.7% | sign-off coverage, signoff_first |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | sign-off mutants, signoff_first |
| Static IR drop | 3% per rail | 0.047% on VDD (0.56 mV) and 0.046% on VSS (0.55 mV), fed at 341 and 352 TopMetal2 crossings (every 150 um) | signoff_first |
| Power | | 84.5 mW at typical on the workload run (clock 14.3, sequential 34.9, combinational 19.9, SRAMs 15.4 mW) | signoff_first |
| Transition | 1.2 ns | 39 pins over at slow, worst 1.507 ns (miss) | signoff_first |
| Routing | signals on Metal1 to Metal5, no overflow | 0 overflow, 0 router markers, nothing on TopMetal2; 51 open nets (miss) | route_pipelined, signoff_first |
| DRC, LVS, antenna | no violation | DRC 0 markers; LVS 51 opens; 59 antenna nets (misses) | signoff_first |
| Layer RC fit | within 10% of extraction | fitted totals equal extraction on Metal2 to Metal5; per-net mean error 31 to 54% | rc_fit_first |
| Stage margins | from the endpoint slacks | computed, not adopted (see below) | signoff_first |

Known weaknesses and open items:

- The route stage's diode rounds (three, 285 diodes) neither cleared the
  antenna violations nor left the diodes wired (runs/route_pipelined.rst).
  The rounds now run inside an incremental global route; not yet run.
- The ECO stage's design repair left slew and load misses on extracted
  parasitics; with the fitted layer RC, placement and global route should
  see these nets as they are.
- The stage margins computed from this run (4.23, 4.15 and 2.10 ns at
  placement, clock tree and global route; runs/stage_margins.rst) are led by
  24 test_mode paths to the clock gates' SCE pins, which the flow's own
  constraints bound by one period and sign-off holds by case analysis. The
  rule "largest loss among near-critical endpoints" takes these outliers, so
  the margins were not adopted: flow/stage_margins.tcl still holds zeros
  and the rule needs those endpoints left out.
- The final-stage report of the flow (build/flow/reports/final.txt) reads WNS
  -1.23 ns on those same test_mode paths, against sign-off's met slack.
- The rtl check does not match 199 registers after synthesis and reports one
  register (u_octave.stage_client[0]) as different; this was not analysed.
  gatesim passes the bench on the synthesised and the final netlist.
- Two mutants of the first session (a level-14 term counter bit, the
  octave clear ending one cycle early) survived an earlier mutant draw; the
  draw of this RTL catches all 50. The 48-bit integrator and TDEV saturation
  branches are not reached by the testbench (TDEV saturation is checked in
  the model only), and the testbench cannot show a same-cycle SRAM port
  collision, which the X-check script's monitor covers instead.

RTL freeze: the RTL is frozen at commit 5f7252e. The changes that led there
each came from a report of this pass (runs/read_paths.rst): the register
file's read selection, the term counters' increment and read stages, the
correlator's input, partial-product and sum stages, and TIE's stage-5
subtraction. Later RTL changes need a reason from a report, a review or a
failing test.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | The plan: units, pipeline, memories, size, clocks, budgets, floorplan, power grid, clock tree, scan |
| doc/interface.rst | Ports, formats, reset outcomes, ordering rules and the register map |
| doc/integration.rst | What the chip must provide around the block |
| doc/design_review.rst | Faults found in the plan, their fixes and covers |
| runs/ | Run table (runs.csv) and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 and the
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
`make route`, `make eco`, `make finish` (final database, GDS, netlist, LEF,
Liberty, SPEF, SDC and picture), `make signoff` (everything from a clean
checkout, then the whole sign-off run and the project's own scripts; `make signoff RECORD=1` also records the run's figures in runs/signoff.csv). Results
go to `build/`, which is best made a link to a cache folder.

## Own checks

`signoff` judges the block. The project's own scripts cover what it does not
measure; `make signoff` runs them on the final layout and fails where one
fails:

| Script | Checks | Run signoff_first |
|---|---|---|
| scripts/xcheck.sh | Four-state Icarus simulation: no control output unknown after reset, no SRAM port collision | passed (CI at commit 0091df2, same RTL) |
| scripts/scan_shift.sh | Scan shift simulation through every chain of the netlist | passed on the final netlist: all 8 chains (7 of 1,287 to 1,293 flops on clk_core, 145 on clk_reg), 2,689 shift cycles at 40 ns |
| checks/floorplan.tcl | Utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers, no TopMetal2 shape | passed on the final layout after the fix of commit b78c699; it had stopped on the routed wires |
| checks/clock_slew.tcl | Slew at every clock tree pin, at every corner and mode, against 0.5 ns | failed: 0.548 and 0.520 ns at two SRAM clock buffer inputs, slow corner |
| checks/insertion.tcl | Core insertion delay against 2.7 ns and the SRAM clock lead | failed: 147 sinks up to 2.883 ns; leads 0.81 to 1.31 ns |

The two misses stand in `signoff/pending` as the project's own rows
(own:clock_slew, own:insertion). Each script is shown to fail on a bad input
kept under `tests/cases/`: in run signoff_first the clock-slew check failed
the layout without a clk_reg tree, as it must; the insertion check's bad case
(tests/cases/insertion/late_sram_clock.tcl) was stopped unfinished to free
the machine, so at full size it has not yet been seen to fail; it was seen
failing only on a small trial design. The floorplan check's branch that reads
routed wires has not yet been shown to fail on a bad input. Flat timing
across a hierarchy does not apply, because the block is one flat level.
