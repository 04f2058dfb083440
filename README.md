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

![Routed layout, run signoff_fifth](runs/layout.png)

The picture is the final layout of run signoff_fifth (commit 042f511):
octave SRAMs in two rows along the north edge with the fenced octave logic
between them, the main logic in the middle band and the capture SRAMs on the
south edge.

## Status

The block is **not signed off**. The RTL is frozen at commit 5f7252e (see
below). Two runs stand behind the figures, and runs/signoff_third.rst records
both:

- Run signoff_third is the latest pass from an empty build. `make signoff
  RECORD=1` at commit ba1a330 built every stage in a fresh clone and ran the
  project's own checks and the whole `signoff run`, both modes and every
  corner, to its end. Its verdict was SIGNOFF FAIL, because setup missed and
  five pending rows of the first pass no longer matched a failure (antenna,
  routing and lvs opens, parasitics, load). With the pending list of commit
  2c27b82 the same GDS gives SIGNOFF OPEN (27 passed; open: slack,
  electrical).
- Run signoff_fifth continued from the routed database of that clone with
  the ECO of commit 042f511, which buffers the weak gates of failing paths.
  Its own checks were run by hand with the same scripts, and the whole
  `signoff run --record` under the pending list of commit c0d68e5 gives
  **SIGNOFF OPEN** (27 passed; open: slack, electrical), recorded in runs/signoff.csv.

The flow stages of the current commit are those of signoff_fifth, so `make`
rebuilds its layout. The figures below name the run that made them.

Sign-off checks of run signoff_fifth:

| Group | Passed | Failed (in signoff/pending) |
|---|---|---|
| project | lock | |
| function | design, bench, coverage, mutants, gatesim | |
| logic | size, structure, equiv, rtl, crossings | |
| layout | placement, routing, antenna, grid, macros, power, ir, lvs | |
| decks | drc (kit deck: no marker; density not checked by sign-off) | |
| timing | corners, clocks, constrained, exceptions, sdc, parasitics | slack (setup -0.618 ns at slow in func, 3 endpoints), electrical (4 pins up to 1.215 ns against 1.2 ns) |

Against the first pass (signoff_first), the 51 open nets at unwired diodes,
the 59 antenna nets, the 12 load misses and the 200 unproved registers are
gone, and insertion delay meets its limit. Setup, which the first pass met
by 0.052 ns, now misses by 0.618 ns on three octave term-count endpoints
(0.818 ns in signoff_third, whose ECO only sized cells).

The targets against the measured results:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.695 ns (115 MHz) | -0.618 ns at slow, func (u_octave.u_terms selected_count to next_value[29]; miss; TNS -0.886 ns); +2.915 ns at typical, +3.323 ns at fast; shift +7.423 ns | signoff_fifth |
| Hold | 0 ns at slow and fast | +0.069 ns at fast (a scan path), +0.196 ns at slow | signoff_fifth |
| Core clock, global route | nearly met before detailed routing | WNS -0.22 ns, TNS -0.34 ns, hold +0.08 ns, no overflow | signoff_third |
| Update interval per client | at most 16 cycles | 12 cycles | sign-off bench, signoff_fifth |
| Slot to frequency word | at most 8 cycles | 5 cycles | sign-off bench, signoff_fifth |
| Core insertion delay | at most 2.7 ns at slow | 1.259 to 2.489 ns on the final extraction (2.883 ns in the first pass) | signoff_fifth |
| Clock slew | 0.5 ns at every clock pin | 0.519 ns at sram_clock_buffer_2_repeat/A at slow (miss); registers 0.094 ns at typical | signoff_fifth |
| SRAM clock lead | 0.7 to 0.8 ns | 0.697 to 0.831 ns after the tree; on the final extraction 0.487, 0.665 and 0.925 ns at octave SRAMs 0, 4 and 2 (miss), the others 0.735 to 0.787 ns | signoff_third, signoff_fifth |
| Starting utilization | 54% | 54.06% at floorplan | signoff_third |
| Aspect ratio | 1.4:1 | 1.400 | signoff_third |
| Outline | | die 2401.44 x 1723.68 um (4.14 mm2), core 2381.28 x 1701.00 um (4.05 mm2) | signoff_third |
| Cells after synthesis | 1.5 times the plan (sign-off size) | 46,492 (53,509 placed cells at the end, utilization 57.9% with the SRAMs) | signoff_fifth |
| Line and branch coverage | 90% | 99.7% and 99.7% | sign-off coverage, signoff_fifth |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | sign-off mutants, signoff_fifth |
| Static IR drop | 3% per rail | 0.055% (0.66 mV), fed at 341 VDD and 352 VSS TopMetal2 crossings (every 150 um) | signoff_fifth |
| Power | | 85.5 mW at typical on the workload run (clock 15.3, sequential 35.2, combinational 19.6, SRAMs 15.4 mW) | signoff_fifth |
| Transition | 1.2 ns | 4 pins over at slow, worst 1.215 ns (miss) | signoff_fifth |
| Routing | signals on Metal1 to Metal5, no overflow | 0 overflow, 0 router markers, nothing on TopMetal2, no open net | signoff_fifth |
| DRC, LVS, antenna | no violation | DRC 0 markers, LVS clean, no antenna net | signoff_fifth |
| Layer RC fit | within 10% of extraction | table of rc_fit_first against this extraction: totals within 3.2% on Metal2 to Metal5; the mean per-net ratio is 18 to 47% high | signoff_third |
| Stage margins | from the endpoint slacks | 2.03, 1.70 and 0.94 ns at placement, tree and global route; not yet used by a run | signoff_third |

Known weaknesses and open items:

- Setup misses by 0.618 ns on three u_octave.u_terms next_value endpoints.
  The path has about 30 stages, and its weakest gates drive long routed
  nets. Global route read -0.22 ns, and the ECO won back 0.20 ns of the loss
  after extraction. The fix belongs before routing: the stage margins of
  signoff_third (0.94 ns at global route) or a placement that keeps the term
  counters together. The RTL is frozen, and no report yet calls for a change
  there.
- The ECO's rebuffering fails on exactly those nets (RSZ-0075), and
  insert_buffer without explicit names crashes OpenROAD (signal 11 in the
  name uniquifier), so the ECO names the buffers that it places by hand.
- Three SRAM clock leads drift out of 0.7 to 0.8 ns between the tree and
  extraction, and one feed still reaches 0.521 ns of slew. The clock nets'
  capacitance varies with their neighbours (coupling 12 to 135 fF on two
  nets of the same level). A non-default rule with double spacing on the
  clock nets, a buf_16 feed before every repeater, and a lead search that
  runs again after the tree's repairs have not been tried.
- The stage margins of signoff_third are recorded, not adopted: no run has
  used margins of 2.03, 1.70 and 0.94 ns, and the flow keeps zeros.
- The flow's own final report (build/flow/reports/final.txt) reads WNS
  -0.80 ns on the endpoint where sign-off reads -0.618 ns. The cause of the
  difference has not been traced.
- Two mutants of the first session (a level-14 term counter bit, the
  octave clear ending one cycle early) survived an earlier mutant draw; the
  draw of this RTL catches all 50.
- The 48-bit integrator and TDEV saturation branches are not reached by the
  testbench (TDEV saturation is checked in the model only), and the testbench
  cannot show a same-cycle SRAM port collision, which the X-check script's
  monitor covers instead.

RTL freeze: the RTL is frozen at commit 5f7252e. The changes that led there
each came from a report of the first pass (runs/read_paths.rst): the register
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
measure. `make signoff` runs them on the final layout and fails where one
fails:

| Script | Checks | Runs signoff_third and signoff_fifth |
|---|---|---|
| scripts/xcheck.sh | Four-state Icarus simulation: no control output unknown after reset, no SRAM port collision | passed, with its broken cases failing |
| scripts/scan_shift.sh | Scan shift simulation through every chain of the netlist | passed on the final netlist, all 8 chains (1,295 to 1,298 flops on clk_core, 145 on clk_reg in signoff_fifth) |
| checks/floorplan.tcl | Utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers, no TopMetal2 shape | passed on the final layout |
| checks/clock_slew.tcl | Slew at every clock tree pin, at every corner and mode, against 0.5 ns | failed: 0.521 ns (0.519 ns in signoff_fifth) at sram_clock_buffer_2_repeat/A at slow |
| checks/insertion.tcl | Core insertion delay against 2.7 ns and the SRAM clock lead | insertion met (up to 2.489 ns); failed on three SRAM clock leads (0.487, 0.925 and 0.665 ns) |

In signoff_third make signoff ran them. In signoff_fifth, which changed only
the ECO, they were run by hand on its final layout with the same scripts.
The two misses stand in `signoff/pending` as the project's own rows
(own:clock_slew, own:insertion). Each script is shown to fail on a bad input
kept under `tests/cases/`. In run signoff_third, at full size, the clock slew
check failed the layout without a clk_reg tree (872 pins over 0.5 ns), the
insertion check failed the layout whose SRAM clock pins hang on leaf nets (14
findings), and the floorplan check failed the final layout with one signal
wire on TopMetal2, on that item alone. The X-check and scan shift scripts
run with their broken cases in make signoff, the X-check in CI too, and CI
shows the floorplan check failing on a damaged placed database. Flat timing across a hierarchy does not apply, because
the block is one flat level.
