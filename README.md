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

![Floorplan and placement of run signoff_fifth](runs/layout.png)

The picture is drawn by flow/layout_image.py from the final layout of run
signoff_fifth (commit 042f511): the six octave SRAMs in two rows along the
north edge with the fenced octave engine (orange) in the channel between
them, the main logic (blue) in the middle band, the two capture SRAMs on the
south edge, and the clock tree's cells as dots.

## Status

The block is **not signed off**, and release 1.0 has not been made. The last
layout that sign-off judged is that of run signoff_fifth (commit 042f511),
with **SIGNOFF OPEN**: 27 checks passed, open slack (setup -0.618 ns at slow
on three octave term-count endpoints) and electrical (4 pins up to 1.215 ns
against 1.2 ns). runs/signoff.csv holds its figures, and runs/signoff_third.rst
records it.

The misses of signoff_fifth were traced to their causes
(runs/closure_signoff_fifth.rst), and the fixes are in the flow and RTL of
this commit:

- The term counters' saturating add is split at bit 16 into two register
  stages (commit a9a0612), because the 30-cell increment was spread over
  600 um of the octave channel. Placement now reads +0.64 ns worst slack
  against +0.02 ns.
- The stage margins of signoff_third (2.03, 1.70 and 0.94 ns at placement,
  clock tree and global route) are in use, and the layer RC is refitted on
  the lengths that the global-route estimate uses.
- The ECO buffers every driver within 10% of the transition limit after
  extraction; SRAM clock feeds over 400 um use buf_16; the SRAM clock leads
  are searched again after the tree's repair.
- The flow's final report times the platform's cell Liberty, which sign-off
  reads, and agreed with sign-off within 1.6 ps on every endpoint of
  signoff_fifth (-0.618 ns against -0.796 ns with the kit's cells).

Run release_1_0, `make signoff RECORD=1` from an empty build, was to judge
them. It met three faults of the new flow on the way, each fixed in the
stopped stage's script and picked up in the same build, and stopped in the
ECO's diode rounds (DRT-0073) before the final layout. Global route read
-0.09 ns setup, -0.16 ns hold and no overflow, detailed routing ended with no
router marker and no antenna net, and the ECO's estimate after repair read
+0.064 ns. The diode rounds now legalize after every repair; no run has yet
passed the ECO with that fix. runs/release_1_0.rst records the run.

The targets against the measured results, by run:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.695 ns (115 MHz) | -0.618 ns at slow, func (miss, TNS -0.886 ns); +2.915 ns at typical, +3.323 ns at fast; shift +7.423 ns | signoff_fifth |
| Core clock, global route | nearly met before detailed routing | WNS -0.09 ns, TNS -0.10 ns, hold -0.16 ns, no overflow | release_1_0 |
| Hold | 0 ns at slow and fast | +0.069 ns at fast (a scan path), +0.196 ns at slow | signoff_fifth |
| Update interval per client | at most 16 cycles | 12 cycles | sign-off bench, signoff_fifth |
| Slot to frequency word | at most 8 cycles | 5 cycles | sign-off bench, signoff_fifth |
| Core insertion delay | at most 2.7 ns at slow | 1.259 to 2.489 ns on the final extraction | signoff_fifth |
| Clock slew | 0.5 ns at every clock pin | 0.519 ns at sram_clock_buffer_2_repeat/A at slow (miss) | signoff_fifth |
| SRAM clock lead | 0.7 to 0.8 ns | final extraction 0.487, 0.665 and 0.925 ns at octave SRAMs 0, 4 and 2 (miss), others 0.735 to 0.787 ns; after the tree of release_1_0 0.717 to 0.772 ns at 13 pins and 0.857 ns at capture SRAM 0 | signoff_fifth, release_1_0 |
| Starting utilization | 54% | 54.06% at floorplan | signoff_third |
| Aspect ratio | 1.4:1 | 1.400 | signoff_third |
| Outline | die area at most 4,139,320 um2 | die 2401.44 x 1723.68 um (4,139,314 um2), core 2381.28 x 1701.00 um | signoff_third |
| Cells after synthesis | 1.5 times the plan (sign-off size) | 46,544 (46,492 in signoff_fifth, before the split add) | release_1_0 |
| Line and branch coverage | 90% | 99.7% and 99.7% | sign-off coverage, signoff_fifth |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | sign-off mutants, signoff_fifth |
| Static IR drop | 3% per rail | 0.055% (0.66 mV), fed at 341 VDD and 352 VSS TopMetal2 crossings (every 150 um) | signoff_fifth |
| Power | | 85.5 mW at typical on the workload run (clock 15.3, sequential 35.2, combinational 19.6, SRAMs 15.4 mW) | signoff_fifth |
| Transition | 1.2 ns | 4 pins over at slow, worst 1.215 ns (miss) | signoff_fifth |
| Routing | signals on Metal1 to Metal5, no overflow | 0 overflow, 0 router markers, nothing on TopMetal2, no open net | signoff_fifth |
| DRC, LVS, antenna | no violation | DRC 0 markers, LVS clean, no antenna net | signoff_fifth |
| Layer RC fit | within 10% of extraction on average | table in use, fitted on signoff_third: total error 0.0% on Metal2 to Metal5 there (old table -0.3, -19.5, -13.0, -7.2%); not yet measured on a run that used it | signoff_third |
| Stage margins | from the run records | 2.03, 1.70 and 0.94 ns in use; on signoff_third no endpoint meeting them missed after extraction; not yet checked on a run that carried them | signoff_third |

Known weaknesses and open items:

- No layout of this commit has been judged by sign-off. The fixes above
  rest on the trace of signoff_fifth and on the stages of release_1_0 up to
  the ECO.
- The ECO's extraction in release_1_0 found 178 pins over the 1.2 ns
  transition before its repair (18 in signoff_fifth): the global-route design
  repair now works on the placement estimate, because on global-route
  parasitics it legalized its own long-wire buffers and stopped (DPL-0036).
- Hold after the global route of release_1_0 stayed at -0.16 ns on scan data
  pins of the term counters (RSZ-0064); the ECO's hold repair was estimated
  at +0.081 ns at fast before the run stopped.
- Capture SRAM 0 found no clock branch within 0.72 to 0.78 ns in 32 trials
  (0.857 ns after the tree of release_1_0).
- A non-default rule with double spacing on the clock nets was tried and
  taken out: the incremental global route failed on it (GRT-0183).
- The flow's stages time the kit's standard-cell Liberty, which reads about
  0.18 ns later than the platform's copy that sign-off uses on the worst path
  of signoff_fifth; only the final report follows sign-off.
- The ECO names the buffers that it inserts, because insert_buffer without
  names crashes OpenROAD (signal 11 in the name uniquifier), and rebuffering
  fails on the weak drivers of failing paths (RSZ-0075).
- The 48-bit integrator and TDEV saturation branches are not reached by the
  testbench (TDEV saturation is checked in the model only), and the testbench
  cannot show a same-cycle SRAM port collision, which the X-check script's
  monitor covers instead.

RTL freeze: the RTL was frozen at commit 5f7252e. One change followed, the
split add of the term counters (commit a9a0612), called for by the path
trace of signoff_fifth in runs/closure_signoff_fifth.rst. Later RTL changes
need a reason from a report, a review or a failing test.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | The plan: units, pipeline, memories, size, clocks, budgets, floorplan, power grid, clock tree, scan |
| doc/interface.rst | Ports, formats, reset outcomes, ordering rules and the register map |
| doc/integration.rst | What the chip must provide around the block, with the figures of signoff_fifth |
| doc/flow.rst | The flow as handed over to the next SG13G2 blocks: stages, settings and their derivation, tables, checks, run costs |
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
`make route`, `make eco`, `make finish` (final database, GDS, DEF, netlist,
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

| Script | Checks | Runs signoff_third and signoff_fifth |
|---|---|---|
| scripts/xcheck.sh | Four-state Icarus simulation: no control output unknown after reset, no SRAM port collision | passed, with its broken cases failing |
| scripts/scan_shift.sh | Scan shift simulation through every chain of the netlist | passed on the final netlist, all 8 chains (1,295 to 1,298 flops on clk_core, 145 on clk_reg in signoff_fifth) |
| checks/floorplan.tcl | Utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers, no TopMetal2 shape | passed on the final layout |
| checks/clock_slew.tcl | Slew at every clock tree pin, at every corner and mode, against 0.5 ns | failed: 0.521 ns (0.519 ns in signoff_fifth) at sram_clock_buffer_2_repeat/A at slow |
| checks/insertion.tcl | Core insertion delay against 2.7 ns and the SRAM clock lead | insertion met (up to 2.489 ns); failed on three SRAM clock leads (0.487, 0.925 and 0.665 ns) |
| checks/views_*.tcl, checks/views_netlist.py | Hand-off views against the block: LEF pins, sides and obstructions, Liberty arcs within 20 ps of the block's own timing per corner, netlists pin by pin, SPEF and SDC read back | not in those runs; passed on the final layout of signoff_fifth, each failing on its damaged copy (make views-check-cases) |
| flow/rc_fit.py (make rc-check) | Layer RC in use within 10% of extraction by total error on Metal2 to Metal5 | not in those runs; passed on signoff_third for the table fitted there, and failed on that table made a quarter high |
| flow/margins.tcl (make margins-check) | No endpoint that meets a stage's margin in use fails after extraction | not in those runs; passed on signoff_third with 2.03, 1.70 and 0.94 ns, and failed with one endpoint made to fail |

In signoff_third make signoff ran the first five. In signoff_fifth, which
changed only the ECO, they were run by hand on its final layout with the
same scripts. No run has yet run all eight on one final layout: release_1_0
stopped before it. The two misses stand in `signoff/pending` as the
project's own rows (own:clock_slew, own:insertion). Each script is shown to
fail on a bad input kept under `tests/cases/` or made by the script itself.
In run signoff_third, at full size, the clock slew check failed the layout
without a clk_reg tree (872 pins over 0.5 ns), the insertion check failed
the layout whose SRAM clock pins hang on leaf nets (14 findings), and the
floorplan check failed the final layout with one signal wire on TopMetal2,
on that item alone. The X-check and scan shift scripts run with their broken
cases in make signoff, the X-check in CI too, and CI shows the floorplan
check failing on a damaged placed database. Flat timing across a hierarchy
does not apply, because the block is one flat level.
