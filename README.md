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

![Floorplan and placement of run closure_eco_clock](runs/layout.png)

The picture is drawn by flow/layout_image.py from the final layout of run
closure_eco_clock (commit 943b3e9): the six octave SRAMs in two rows along the
north edge with the fenced octave engine (orange) in the channel between
them, the main logic (blue) in the middle band, the two capture SRAMs on the
south edge, and the clock tree's cells as dots.

## Status

Sign-off (`signoff`) gave **SIGNOFF PASS** on run closure_eco_clock (commit
943b3e9, flow of aefa1e9): every group passed, DRC, LVS, antenna, IR drop,
equivalence, gate-level simulation, coverage, mutants, setup and hold at
every corner and mode, transition, capacitance, fanout, clocks (port skew
and clock slew included) and the die-area goal. That layout was continued
from the routed database of run release_1_0 by the ECO of this commit; it
was not built by a `make signoff` from an empty build.

`signoff run --release` on that layout also passed (SIGNOFF PASS, 30
groups, at commit 24451e6). The block is still **not released**: release
1.0 has not been made. The release run, `make signoff RECORD=1` from a fresh clone and an empty build (run
release_1_0, flow of 63f0c73), ended with SIGNOFF FAIL on the clock tree
(port skew 0.561 ns, one register clock pin at 362 ps at typical) and two
pending rows with nothing left under them, and the ECO that closed those
misses came after it. No run from an empty build has been made at this
commit.

The project's own clock checks still fail on the signed-off layout, and
stand as the own rows in `signoff/pending`:

- checks/insertion.tcl: the latest clk_core sink at 2.732 ns at slow with
  5% OCV (2.7 allowed, 66 octave registers over), and octave SRAMs 2 to 5
  led by 0.661 to 0.693 ns (0.70 to 0.80 required); 10 of 14 SRAM clock pins
  are within.
- checks/clock_slew.tcl: 0.676 ns at slow at one leaf buffer's input
  (0.5 allowed), fed over about 520 um by a buffer that is already the
  strongest.

Both come from the tree's octave side, whose upper nets are single
`sg13g2_buf_8` stages on 0.26 to 0.30 pF of routed wire; the ECO sizes them
up and adds SRAM lead stages on the extraction, but its lead stages took
about 0.16 ns each against the 0.12 ns assumed. runs/closure_eco_clock.rst,
runs/release_1_0.rst and runs/eco_trial.rst record the three runs.

The targets against the measured results, by run:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.695 ns (115 MHz) | +0.149 ns at slow, func; +2.979 ns at typical, +3.309 ns at fast; shift +7.444 ns | closure_eco_clock |
| Core clock, global route | nearly met before detailed routing | WNS -0.90 ns, TNS -1.20 ns, hold 0.00 ns, no overflow; the ECO's rounds closed it | release_1_0 |
| Hold | 0 ns at slow and fast | +0.066 ns at fast, +0.114 ns at slow | closure_eco_clock |
| Update interval per client | at most 16 cycles | 12 cycles | sign-off bench, closure_eco_clock |
| Slot to frequency word | at most 8 cycles | 5 cycles | sign-off bench, closure_eco_clock |
| Core insertion delay | at most 2.7 ns at slow | latest sink 2.732 ns with 5% OCV, 66 octave registers over (miss, own check); sign-off mean 2.029 ns | closure_eco_clock |
| Clock slew | 0.5 ns at every clock pin; 150 ps at register pins at typical | 0.676 ns at clkbuf_leaf_21_clk_core/A at slow (miss, own check); 112 ps at register pins at typical | closure_eco_clock |
| Port skew | 0.5 ns | 0.278 ns | closure_eco_clock |
| SRAM clock lead | 0.7 to 0.8 ns | 10 of 14 pins within; octave SRAMs 2 to 5 at 0.661 to 0.693 ns (miss, own check) | closure_eco_clock |
| Starting utilization | 54% | 54.06% at floorplan | signoff_third |
| Aspect ratio | 1.4:1 | 1.400 | signoff_third |
| Outline | die area at most 4,139,320 um2 | die 2401.44 x 1723.68 um (4,139,314 um2), core 2381.28 x 1701.00 um | closure_eco_clock |
| Cells after synthesis | 1.5 times the plan (sign-off size) | 46,544 (sign-off counts 46,536) | release_1_0 |
| Line and branch coverage | 90% | 99.5% and 99.5% | sign-off coverage, closure_eco_clock |
| Mutants caught | 85% of 30, 70% of 20 control | 100% and 100% | sign-off mutants, closure_eco_clock |
| Static IR drop | 3% per rail | 0.047% (0.56 mV), fed at 341 VDD and 352 VSS TopMetal2 crossings (every 150 um) | closure_eco_clock |
| Power | | 87.07 mW at typical on the workload run (clock 15.1, sequential 35.2, combinational 21.4, SRAMs 15.4 mW) | closure_eco_clock |
| Transition, capacitance, fanout | Liberty and SDC limits | met | closure_eco_clock |
| Routing | signals on Metal1 to Metal5, no overflow | 0 overflow, 0 router markers, nothing on TopMetal1 or TopMetal2 | closure_eco_clock |
| DRC, LVS, antenna | no violation | DRC 0 markers, LVS clean, no antenna net | closure_eco_clock |
| Layer RC fit | within 10% of extraction on average | total error -0.2, +0.3, +3.2, +5.3% on Metal2 to Metal5 for the table in use, fitted on signoff_third (runs/rc_fit.rst) | closure_eco_clock |
| Stage margins | from the run records | 2.03, 1.70 and 0.94 ns in use; no endpoint meeting them missed after extraction (runs/stage_margins.rst) | closure_eco_clock |

Known weaknesses and open items:

- The clock tree on the octave side (above): single buf_8 stages on long
  upper nets, a leaf buffer fed over about 520 um by a buf_16 that has no
  repeater, and registers hung on upper nets beside leaf buffers. Mended in
  the ECO only; the tree stage itself is unchanged, and the ECO's SRAM lead
  stages overshoot (about 0.16 ns each against 0.12 assumed) with no way to
  take one out.
- The ECO's third round in release_1_0 buffered nothing, because it skipped
  nets that earlier rounds had buffered; such a net now gets a stronger
  buffer, but no closure_eco_clock net needed one.
- Global route read -0.90 ns on the register read mux
  (`u_reg_file.access_rdata[16]`), against +0.81 ns in the first attempt,
  whose tree differed only in the SRAM branches; extraction read -0.617 ns
  before the ECO. The global-route margin measured on this run is 0.07 ns
  against the 0.94 ns in use.
- The flow's stages time the kit's standard-cell Liberty, which reads about
  0.18 ns later than the platform's copy that sign-off uses; only the final
  report follows sign-off.
- The ECO names the buffers that it inserts, because insert_buffer without
  names crashes OpenROAD (signal 11 in the name uniquifier), and rebuffering
  fails on the weak drivers of failing paths (RSZ-0075).
- The ECO finds the registers around a macro with a copy of the procedure in
  flow/cts.tcl and checks/insertion.tcl; the three copies are to be merged
  when the clock-tree stage next changes.
- doc/integration.rst gives the figures of signoff_fifth in its sections 2
  to 9 and those of release_1_0 in section 10; the signed-off layout of
  closure_eco_clock has not been measured for it.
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

| Script | Checks | Run closure_eco_clock |
|---|---|---|
| scripts/xcheck.sh | Four-state Icarus simulation: no control output unknown after reset, no SRAM port collision | passed, with its broken cases failing |
| scripts/scan_shift.sh | Scan shift simulation through every chain of the netlist | passed on the final netlist, every chain, with its bad chains failing |
| checks/floorplan.tcl | Utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers, no TopMetal2 shape | passed on the final layout |
| checks/clock_slew.tcl | Slew at every clock tree pin, at every corner and mode, against 0.5 ns; it also reports, without judging, the register clock pins over 0.150 ns at typical, which sign-off judges | failed: 0.676 ns at clkbuf_leaf_21_clk_core/A at slow (none reported over 0.150 ns at typical; 2 in release_1_0) |
| checks/insertion.tcl | Core insertion delay against 2.7 ns and the SRAM clock lead | failed: up to 2.732 ns on 66 octave registers; 4 of 14 SRAM leads outside 0.70 to 0.80 ns (0.661 to 0.693 ns) |
| checks/views_*.tcl, checks/views_netlist.py | Hand-off views against the block: LEF pins, sides and obstructions, Liberty arcs within 20 ps of the block's own timing per corner, netlists pin by pin, SPEF and SDC read back | passed, each failing on its damaged copy |
| flow/rc_fit.py (make rc-check) | Layer RC in use within 10% of extraction by total error on Metal2 to Metal5 | passed (-0.2 to +5.3%) |
| flow/margins.tcl (make margins-check) | No endpoint that meets a stage's margin in use fails after extraction | passed |

All eight ran on the final layouts of release_1_0 and closure_eco_clock, with
the same results but for the figures given. The two misses stand in
`signoff/pending` as the project's own rows (own:clock_slew, own:insertion).
Each script is shown to fail on a bad input kept under `tests/cases/` or made
by the script itself: in both runs the clock slew and insertion checks
failed their bad layouts (a layout without a clk_reg tree, and one whose
SRAM clock pins hang on leaf nets), and the floorplan check failed the final
layout with one signal wire added on TopMetal2; CI shows the floorplan check
failing on a damaged placed database too. Flat timing across a hierarchy
does not apply, because the block is one flat level.
