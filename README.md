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
the flow through detailed placement are complete at full size. STATUS_LINE

The targets against the measured results are given below.

TARGET_TABLE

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
