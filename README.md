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

![Placed layout](runs/place_octave_channel.png)

## Status

The block is **not signed off**. The RTL, testbench, model, constraints and
the flow through detailed placement are complete at full size. The clock tree
runs, and global routing of the fenced floorplan reaches zero overflow with
the layer adjustments of run groute_adjust, but no database has been detail
routed yet. So there is no GDS and no whole sign-off run, and
`signoff/pending` holds no rows yet because nothing has been judged at the
whole-run level. The figures below name the run that made them (records in
`runs/`).

The targets against the measured results are given below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.695 ns (115 MHz) | WNS -0.02 ns, TNS -0.04 ns at slow after the clock tree, placement parasitics | cts_fenced |
| Core clock, global route | 8.695 ns | WNS -2.54 ns, hold -0.69 ns on global-route parasitics, before repair | route_repair |
| Hold | 0 ns at slow and fast | +0.07 ns after the clock tree, placement parasitics | cts_fenced |
| Update interval per client | at most 16 cycles | 12 cycles | testbench `workload`, commit 9c71211 |
| Slot to frequency word | at most 8 cycles | 5 cycles | testbench `workload`, commit 9c71211 |
| Core insertion delay | at most 2.7 ns at slow | 2.08 to 2.76 ns, placement parasitics (over by 0.06 ns) | cts_fenced |
| SRAM clock lead | 0.7 to 0.8 ns | 0.72 to 0.79 ns | cts_fenced |
| Starting utilization | 54% | 54.12% at floorplan, 55.37% placed | place_octave_channel |
| Aspect ratio | 1.4:1 | 1.400 (core 2365.44 x 1689.66 um) | place_octave_channel |
| Cells after synthesis | at most 62,000 (sign-off allows 1.5 times) | 46,210 | place_abc_script |
| Line and branch coverage | 90% | 99.7% and 99.7% | sign-off function group, commit d26f94c |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off function group, commit d26f94c |
| Static IR drop | 3% per rail (2% in the block) | not run yet | |
| Transition | 1.2 ns core, 0.5 ns clock | not measured on a routed layout yet | |
| Routing overflow | none before detailed routing | 0, global route only | groute_adjust |
| Routing layers | signals on Metal1 to Metal5 | not detail routed yet | |
| DRC, LVS, antenna | no violation | not run yet | |
| Layer RC fit, stage margins | within 10% of extraction | not run yet, no extraction | |

Known weaknesses: two mutants survive (bit 23 of a level-14 term counter,
which no short run reaches, and the octave clear ending one cycle early,
which the kit SRAM model's zero start hides), the 48-bit integrator and TDEV
saturation branches are not reached by the testbench (TDEV saturation is
checked in the model only), and the testbench cannot show a same-cycle SRAM
port collision, which the X-check script's monitor covers instead.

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
checkout, then the whole sign-off run and the project's own scripts). Results
go to `build/`, which is best made a link to a cache folder.

## Own checks

`signoff` judges the block. The project's own scripts cover what it does not
measure:

| Script | Checks |
|---|---|
| scripts/xcheck.sh | Four-state Icarus simulation: no control output unknown after reset, no SRAM port collision |
| scripts/scan_shift.sh | Scan shift simulation through every chain of the netlist |
| checks/floorplan.tcl | Utilization, aspect, keep-outs, pin sides, macro orientation, chains, routing layers |
| checks/clock_slew.tcl | Slew at every clock tree pin, at every corner and mode, against 0.5 ns |
| checks/insertion.tcl | Core insertion delay against 2.7 ns and the SRAM clock lead |

Each of them is shown to fail on a bad input kept under `tests/cases/`. Flat
timing across a hierarchy does not apply, because the block is one flat level.
