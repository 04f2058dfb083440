Run release_1_2_b: the release 1.2 run
======================================

Run release_1_2_b was ``RUN_NAME=release_1_2_b make signoff RECORD=1`` in a
fresh clone at commit 180077e with an empty build folder, 8 threads a stage.
It laid out the RTL with the frame-start repair and the measurement
window's repair (180077e) on the frozen outline, with the stage margins
refitted on run release_1_2 (2.18, 2.06 and 0.79 ns).

Every sign-off group but goals passed. Goals failed on one item alone: the
die-area goal passed (4,139,314 um2 against at most 4,139,320), and the row
``derby_dmap:goals:die_area_um2`` that release_1_2 had left in
``signoff/pending`` then had nothing under it ("remove the row"). Commit
4d86980 removed it. ``make signoff`` ended with the SRAM lead check failed
on one pin (section 4) and every other own check passed. The release check
on the commit that adds this record is given in section 3.

1 How the run went
------------------

The stages are given below, from the file times of the saved databases.

=================  ============  ===================================================
Stage              Time          Result
=================  ============  ===================================================
synth to power     40 s          46,732 cells after synthesis, utilization 54.28%
grid                             on the frozen core of 2381.28 x 1701.00 um
global_place       9 min 1 s
detail_place       4 min 31 s    worst slack +0.61 ns on placement parasitics,
                                 1,170 endpoints under the 2.18 ns margin
cts                17 min 38 s   setup repair 993 s against 2.06 ns, worst +0.77 ns;
                                 octave SRAM 5 at 0.792 ns against 0.80 to 0.86 ns
                                 on the estimate (2 pins, reported only)
groute             11 min 11 s   no overflow, worst setup +0.415 ns after repair,
                                 hold +0.10 ns, 0 clock-target misses
route              109 min 26 s  detailed route 93 min, antenna rounds of 35 and
                                 1 nets, 0 markers
eco                35 min 42 s   two rounds and one antenna repair (10 nets)
finish             1 min 27 s
sign-off           about 40 min  run beside the own checks, DRC 2,411 s
=================  ============  ===================================================

The flow took 3 h 10 min (11,384 s), against 2 h 48 min for release_1_2,
mostly in detailed route, whose last marker took 20 iterations to clear.

The routed extraction, before the ECO, read +0.621 ns of setup, hold +0.071
ns at slow and +0.037 ns at fast, and 45 slew and 2 capacitance misses. The
ECO's first round buffered 24 drivers and sized octave SRAM 0's clock
buffer down, which moved its lead from 0.842 to 0.858 ns where a 0.03 ns shortening
was expected. The second round gave that branch a stage, which brought it to
0.725 ns, and its extraction was clean. The third round found nothing to
repair, and the antenna repair mended 10 nets.

2 Results
---------

The sign-off figures are given below.

============================  =========================================
Figure                        Run release_1_2_b
============================  =========================================
Setup, func                   +0.624 ns slow, +3.070 typical, +3.362 fast
Hold, func                    +0.181 ns slow, +0.110 typical, +0.056 fast
Setup, shift                  +7.465 ns slow
Die area                      4,139,314 um2 (limit 4,139,320)
Cell area                     1.1573e6 um2
Cells                         38,475 (buffers and ties aside)
Power at typical              86.91 mW (clock 14.56, sequential 35.49,
                              combinational 21.53, SRAMs 15.33)
Static IR drop                0.050% (0.60 mV, VSS)
clk_core arrival              1.916 ns at slow
Port skew                     0.267 ns
Coverage                      99.69% lines, 99.66% branches
Mutants                       30 of 30 and 20 of 20 caught
Antenna, DRC, LVS             0 nets, clean, clean
============================  =========================================

The stage-margin check passed on this run: no endpoint that met 2.18, 2.06
or 0.79 ns failed on the routed extraction, and the damaged case (the
endpoint with the most slack at global route made to fail by 0.1 ns) failed
at every stage, as it must. No endpoint ended within 0.5 ns of failing on
that extraction, so the run gives no losses to refit from, and the margins
stay those in use (runs/stage_margins.rst).

3 Release check
---------------

``make signoff``'s own sign-off run printed ``SIGNOFF FAIL derby_dmap (not
signed off): 27 passed; failed: goals``, whose one failed item was
``pending/die_area_um2``: "nothing fails under the pending row
derby_dmap:goals:die_area_um2: remove the row". The die-area goal itself
passed. Commit 4d86980 took the row out, and commit 6afd031 added this
run's figures to runs/signoff.csv.

``signoff run signoff/derby_dmap.toml --release -j 4`` then ran on commit
6afd031 in a fresh clone beside the project's lock, with a copy of this
run's build folder, and printed ``SIGNOFF PASS derby_dmap: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` after 1,031 s. Its lock group
passed (2 of 2 items), its goals group 3 of 3 and its record group (18 of
18 items) held the figures in runs/signoff.csv to the run's own. Its DRC
group noted that the kit's extra rules were not run (a release of over
10,000 cells) and that density was not checked. The same check on commit a85bf65,
which adds this record and the updated documents, printed the same verdict,
30 groups passed, after 1,106 s.

4 Own checks
------------

``make signoff`` ended with ``signoff: 13 passed, 2 failed``. The two
failures were the clock checks, on one SRAM lead, and sign-off itself, on
the pending row of section 3. The own checks on the final layout gave the
results below.

==================  ==========================================================
Check               Result
==================  ==========================================================
clock-checks        clock slew passed (0.196 ns at slow, register clock pins at
                    most 0.120 ns at typical). Insertion failed: latest
                    register 2.274 ns (2.7 allowed), 13 of 14 SRAM clock pins
                    within 0.70 to 0.80 ns, capture SRAM 1 at 0.700 ns
                    (1.969 less 1.269 ns), under 0.70 by less than 0.5 ps
cell-lists          passed, 186,925 cells
clock-check-cases   passed: every damaged layout failed, 2,474 s
floorplan-final     passed: 54.28% on the frozen outline, aspect 1.400, 9,343
                    of 9,343 scan flops on 8 chains
scan-shift          passed on the final netlist, the broken chains failing
xcheck              passed, its broken cases failing
formal              passed
formal-mutants      passed, every mutated bound failing
views               passed
views-cases         passed, each damaged view failing
rc-check            passed, Metal2 to Metal5 within -0.4% to +2.5% of
                    extraction, the table a quarter high failing
margins             passed with 2.18, 2.06 and 0.79 ns in use, the damaged
                    endpoint failing at every stage
hold-cells          report written
==================  ==========================================================

The SRAM lead miss stays in ``signoff/pending`` as ``own:insertion``. The
tree stage set capture SRAM 1's lead to 0.713 ns on the placement estimate.
The routed extraction read 0.701 ns, and the ECO's extractions 0.700 ns,
which its own test took as inside the window, so no round changed that
branch.

5 Not run
---------

``make eco-repeat`` was not run on this layout. ``make margins``, which
would refit and adopt the margins, was not run, since with no near-critical
endpoint it writes zeros.
