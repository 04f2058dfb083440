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

![Floorplan and placement of run release_1_0_b](runs/layout.png)

The picture is drawn by flow/layout_image.py from the final layout of run
release_1_0_b (commit 1ece698), the release 1.0 run: the six octave SRAMs
in two rows along the north edge with the fenced octave engine (orange) in
the channel between them, the main logic (blue) in the middle band, the two
capture SRAMs on the south edge, and the clock tree's cells as dots.

## Status

**Release 1.0** was made by run release_1_0_b: `make signoff RECORD=1` from
a fresh clone and an empty build at commit 1ece698 gave **SIGNOFF PASS**
(29 groups), and `signoff run --release` at commit bf81907, which adds
that run's records, gave **SIGNOFF PASS** (30 groups, the record
included). runs/release_1_0.rst records the run.

Signed off by `signoff`: DRC, LVS, antenna, IR drop, equivalence,
gate-level simulation, coverage, mutants, setup and hold at every corner and
mode, transition, capacitance, fanout, sign-off's clock checks (port skew and
register clock slew) and the die-area goal.

Open: the project's own clock checks, which sign-off does not make, miss
on three counts on the released layout. The misses stand as the two own
rows in `signoff/pending`, with their best figures, causes and attempts:

- checks/insertion.tcl: the latest clk_core sink at 2.734 ns at slow with
  5% OCV (2.7 allowed, 72 octave registers over), and octave SRAMs 4 and 5
  led by 0.663 and 0.665 ns (0.70 to 0.80 required); 12 of 14 SRAM clock
  pins are within.
- checks/clock_slew.tcl: 0.681 ns at slow at one leaf buffer's input
  (0.5 allowed), fed over about 520 um by a buffer that is already the
  strongest.

All three come from clock nets that cross the south octave SRAM row: their
routes run two to four times their span around the rows, which the tree
stage's estimate does not see (runs/cts_row_crossing.rst). The ECO sizes
such nets' buffers and adds SRAM lead stages on the extraction, but cannot
shorten the routes. A tree step that puts clock buffers on their loads'
side of the row was tried to global route only: it removed the detours
but made the tree 0.2 ns later, and is not in the flow.

The targets against the measured results, by run:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.695 ns (115 MHz) | +0.152 ns at slow, func; +2.977 ns at typical, +3.307 ns at fast; shift +7.444 ns | release_1_0_b |
| Core clock, global route | nearly met before detailed routing | WNS -0.90 ns, TNS -1.20 ns, hold 0.00 ns, no overflow; the ECO's rounds closed it | release_1_0_b |
| Hold | 0 ns at slow and fast | +0.066 ns at fast, +0.114 ns at slow | release_1_0_b |
| Update interval per client | at most 16 cycles | 12 cycles | sign-off bench, release_1_0_b |
| Slot to frequency word | at most 8 cycles | 5 cycles | sign-off bench, release_1_0_b |
| Core insertion delay | at most 2.7 ns at slow | latest sink 2.734 ns with 5% OCV, 72 octave registers over (miss, own check); sign-off mean 2.030 ns | release_1_0_b |
| Clock slew | 0.5 ns at every clock pin; 150 ps at register pins at typical | 0.681 ns at clkbuf_leaf_21_clk_core/A at slow (miss, own check); 127 ps at register pins at typical | release_1_0_b |
| Port skew | 0.5 ns | 0.280 ns | release_1_0_b |
| SRAM clock lead | 0.7 to 0.8 ns | 12 of 14 pins within; octave SRAMs 4 and 5 at 0.663 and 0.665 ns (miss, own check) | release_1_0_b |
| Starting utilization | 54% | 54.06% at floorplan | signoff_third |
| Aspect ratio | 1.4:1 | 1.400 | signoff_third |
| Outline | die area at most 4,139,320 um2 | die 2401.44 x 1723.68 um (4,139,314 um2), core 2381.28 x 1701.00 um | release_1_0_b |
| Cells after synthesis | 1.5 times the plan (sign-off size) | 46,544 (sign-off counts 46,536) | release_1_0_b |
| Line and branch coverage | 90% | 99.5% and 99.5% | sign-off coverage, release_1_0_b |
| Mutants caught | 85% of 30, 70% of 20 control | 100% and 100% | sign-off mutants, release_1_0_b |
| Static IR drop | 3% per rail | 0.047% (0.56 mV), fed at 341 VDD and 352 VSS TopMetal2 crossings (every 150 um) | release_1_0_b |
| Power | | 87.06 mW at typical on the workload run (clock 15.1, sequential 35.2, combinational 21.4, SRAMs 15.4 mW) | release_1_0_b |
| Transition, capacitance, fanout | Liberty and SDC limits | met | release_1_0_b |
| Routing | signals on Metal1 to Metal5, no overflow | 0 overflow, 0 router markers, nothing on TopMetal1 or TopMetal2 | release_1_0_b |
| DRC, LVS, antenna | no violation | DRC 0 markers, LVS clean, no antenna net | release_1_0_b |
| Layer RC fit | within 10% of extraction on average | total error -0.1, +0.5, +3.2, +5.1% on Metal2 to Metal5 for the table in use, fitted on signoff_third (runs/rc_fit.rst) | release_1_0_b |
| Stage margins | from the run records | 2.03, 1.70 and 0.94 ns in use; no endpoint meeting them missed after extraction (runs/stage_margins.rst) | release_1_0_b |

Known weaknesses and open items:

- The clock tree stage places buffers as if the SRAM rows were open, so
  clock nets cross the south octave row and are routed around it (above;
  44 such nets in closure_eco_clock).
  The ECO mends the slew and the SRAM leads on the extraction only, and its
  SRAM lead stages overshoot (about 0.16 ns each against 0.12 assumed) with
  no way to take one out.
- The ECO does not repeat exactly on the same routed database: in
  release_1_0_b its first round inserted its buffers in another order than
  in closure_eco_clock, and its figures then differed by a few picoseconds
  (insertion 2.734 against 2.732 ns, 12 against 10 SRAM leads within). The
  cause has not been traced.
- The ECO's third round buffered nothing in release_1_0 and release_1_0_b,
  because its pins lay on nets that earlier rounds had buffered, whose
  drivers were already the strongest; the reroute cleared them.
- Global route read -0.90 ns on the register read mux
  (`u_reg_file.access_rdata[16]`), against +0.81 ns in the first attempt,
  whose tree differed only in the SRAM branches; extraction read -0.617 ns
  before the ECO. On run release_1_0_b the loss from global route to
  extraction averaged +0.076 ns and reached +0.996 ns, against the 0.94 ns
  margin in use (runs/stage_margins.rst).
- The flow's stages time the kit's standard-cell Liberty, which reads about
  0.18 ns later than the platform's copy that sign-off uses; only the final
  report follows sign-off.
- The ECO names the buffers that it inserts, because insert_buffer without
  names crashes OpenROAD (signal 11 in the name uniquifier), and rebuffering
  fails on the weak drivers of failing paths (RSZ-0075).
- The ECO finds the registers around a macro with a copy of the procedure in
  flow/cts.tcl and checks/insertion.tcl; the three copies are to be merged
  when the clock-tree stage next changes.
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
| doc/integration.rst | What the chip must provide around the block, with the figures of release 1.0 (run release_1_0_b) |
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

All eight ran on the final layouts of release_1_0, closure_eco_clock and
release_1_0_b, with the same results but for the figures given. The two misses stand in
`signoff/pending` as the project's own rows (own:clock_slew, own:insertion).
Each script is shown to fail on a bad input kept under `tests/cases/` or made
by the script itself: in each run the clock slew and insertion checks
failed their bad layouts (a layout without a clk_reg tree, and one whose
SRAM clock pins hang on leaf nets), and the floorplan check failed the final
layout with one signal wire added on TopMetal2; CI shows the floorplan check
failing on a damaged placed database too. Flat timing across a hierarchy
does not apply, because the block is one flat level.
