Run release_1_2: the frame-start repair laid out, SIGNOFF FAIL on die area
==========================================================================

Run release_1_2 was ``RUN_NAME=release_1_2 make signoff RECORD=1`` in a fresh
clone with an empty build folder, 8 threads a stage. It laid out the RTL with
the frame-start repair (commits a7921ee and 1ed9f45) and fitted and checked
the stage margins on the first extraction of the routed database.

Sign-off's verdict was ``SIGNOFF FAIL derby_dmap (not signed off): 27
passed; failed: goals``. The die is 4,157,513 um2 against at most 4,139,320
um2. Every other group passed, among them bench (with the new frame-command
checks), gatesim, mutants, equivalence, timing, electrical, DRC and LVS.
``make signoff`` ended with ``signoff: 12 passed, 3 failed``: the SRAM lead
check, the stage-margin check and sign-off.

1 How the run went
------------------

The first start, at 1ed9f45, stopped at global route: octave SRAMs 3, 4 and
5 read 1.13 to 1.19 ns of lead on the global-route parasitics against 0.83
to 1.05 ns. The tree stage had left them at 0.971, 1.075 and 1.062 ns
against an aim of 0.83 ns, because their neighbouring flops arrived at 2.30
to 2.36 ns and no short branch from the channel's taps reached 1.47 ns.
Commit 3f0b48e offers a short branch the halfway repeater as one more
stage. ``make signoff RECORD=1`` was started again in the same clone and
build folder, and the content hashes rebuilt nothing before the tree stage.
The stages are given below, from the file times of the saved databases.

=================  ============  ===================================================
Stage              Time          Result
=================  ============  ===================================================
synth to power     58 s          46,743 cells after synthesis
grid
global_place       10 min 50 s
detail_place       1 min 49 s    worst slack +0.50 ns on placement parasitics
cts (1ed9f45)      about 12 min  9 of 17 clock targets missed, reported only
groute (1ed9f45)   about 8 min   stopped on three octave SRAM leads
cts                6 min 28 s    0 misses, leads 0.687 to 0.845 ns on the estimate
groute             7 min 42 s    WNS -0.05 ns, TNS -0.09 ns, hold +0.10 ns, 0 misses
route              77 min 26 s   detailed route 61 min, antenna rounds of 29 and 1 nets
eco                75 min 18 s   one round, 185 nets rerouted, 14 antenna nets mended
finish             1 min 21 s
sign-off           40 min        run beside the own checks
=================  ============  ===================================================

The flow of the second start took 2 h 48 min and sign-off 40 min, against
7 h 37 min and 89 min in run release_1_1_b.

2 Results
---------

============================  =========================================
Figure                        Run release_1_2
============================  =========================================
Setup, func                   +0.184 ns slow, +2.942 typical, +3.308 fast
Hold, func                    +0.152 ns slow, +0.079 typical, +0.026 fast
Setup, shift at slow          +7.453 ns
Die area                      4,157,513 um2 (limit 4,139,320, failed)
Cell area                     1,139,313 um2
Power at typical              85.29 mW
Static IR drop                0.049% (0.59 mV)
Coverage, mutants             99.7% lines and branches, 100% and 100%
Latest clk_core register      2.327 ns at slow with 5% OCV
Clock slew                    0.197 ns at ``octave_clock_entry/A``
SRAM leads                    9 of 14 within 0.70 to 0.80 ns
============================  =========================================

The routed extraction, before the ECO, read -0.063 ns of setup with 99
slew and 3 capacitance misses, most on register-file drivers of long nets.
The ECO's first round buffered 38 drivers and left a clean extraction.

3 What failed
-------------

- Die area: the floorplan sizes the die from the synthesized area at the
  54% starting utilization, and the repair's flops raised it above the
  limit. The floorplan is not yet held to the die limit.
- SRAM leads: capture SRAM 1 at 0.691 ns, octave SRAMs 0 and 3 at 0.805 and
  0.810 ns (``signoff/pending``, ``own:insertion``).
- Stage margins: 2 endpoints met each margin in use (0.60, 0.50, 0.00 ns)
  and fail on the routed extraction. The margins refitted from this run are
  2.18, 2.06 and 0.79 ns (runs/stage_margins.rst). Because make stops at the
  check's failure, its damaged case did not run on this layout.

4 Not run
---------

``signoff run --release`` was not run, since the verdict failed. No run has
yet used the refitted margins.
