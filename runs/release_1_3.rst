Run release_1_3: the release 1.3 run
====================================

Run release_1_3 was ``RUN_NAME=release_1_3 make signoff RECORD=1`` in a
fresh clone at commit be031bb, 8 threads a stage. Its build folder was a
copy of run release_1_2_b's. The RTL and every flow file up to detailed
route are those of release 1.2 (180077e), so make's content hashes matched
and the stages from synthesis to detailed route were not run again: the
routed database is release_1_2_b's. Commit be031bb changes the ECO alone,
which now acts on SRAM clock leads outside 0.705 to 0.795 ns, 5 ps inside
the insertion check's 0.70 to 0.80 ns (doc/flow.rst, section 4.12). The ECO,
finish, every own check and sign-off ran anew.

``make signoff`` ended with ``signoff: 15 passed, 0 failed``, and its own
sign-off run printed ``SIGNOFF PASS derby_dmap: 28 passed``. The release
check on the commit that adds this record is given in section 3.

1 How the run went
------------------

The stages that ran are given below, from the file times of the saved
databases and the ECO's own timer.

=================  ============  ===================================================
Stage              Time          Result
=================  ============  ===================================================
synth to route     not run       release_1_2_b's databases, equal inputs
                                 (runs/release_1_2_b.rst, section 1)
eco                47 min 54 s   two rounds and one antenna repair (10 nets);
                                 the antenna repair's router call took 22 min
finish             1 min 23 s
own checks         about 55 min  clock-check-cases 1,655 s, views 346 s
sign-off           3,084 s       run beside the own checks
=================  ============  ===================================================

The ECO read the routed extraction as release_1_2_b's ECO did (setup +0.621
ns, hold +0.071 ns at slow and +0.037 ns at fast, 45 slew and 2
capacitance misses), with capture SRAM 1 leading by 0.701 ns and capture
SRAM 0 by 0.705 ns. Its first round gave capture SRAM 1's two branch nets
of 300 um or more (the repeat and feed nets, 383 and 399 um between their
pins) the tree's root rule, ``CTS_NDR_0``, expecting 0.044 ns more lead,
sized octave SRAM 0's clock buffer down (0.842 ns) and buffered 24 drivers.
On the next extraction the two nets held 33.95 and 38.34 fF at slow,
against 35.66 and 43.54 fF in release_1_2_b's ECO, and capture SRAM 1 still
read 0.701 ns: the step moved its clock pin by about 2 ps, not the 44 ps
expected. The second round found no change of that branch nearer 0.75 ns
and gave octave SRAM 0 a stage (0.859 to 0.728 ns). The third round's
extraction was clean, and the antenna repair mended 10 nets.

2 Results
---------

The sign-off figures are given below.

============================  =========================================
Figure                        Run release_1_3
============================  =========================================
Setup, func                   +0.625 ns slow, +3.063 typical, +3.362 fast
Hold, func                    +0.125 ns slow, +0.063 typical, +0.021 fast
Setup, shift                  +7.465 ns slow
Die area                      4,139,314 um2 (limit 4,139,320)
Cell area                     1.1572e6 um2
Cells                         38,475 (buffers and ties aside)
Power at typical              86.90 mW (clock 14.55, sequential 35.49,
                              combinational 21.53, SRAMs 15.33)
Static IR drop                0.050% (0.60 mV, VSS)
clk_core arrival              1.916 ns at slow
Port skew                     0.267 ns
Coverage                      99.69% lines, 99.66% branches
Mutants                       30 of 30 and 20 of 20 caught
Antenna, DRC, LVS             0 nets, clean, clean
============================  =========================================

Fast hold fell from +0.056 ns in release_1_2_b to +0.021 ns. The worst
path is the same kind in both, a capture write register into capture SRAM
1's data pins through a ``load_slew`` buffer that the ECO's first round
added: ``u_capture.write_value[3]`` to ``A_DIN[3]`` here, arriving 0.948 ns,
against ``write_value[1]`` to ``A_DIN[1]`` at 0.963 ns in release_1_2_b. The
SRAM's clock pin is at 0.545 ns in both, so the loss is on the data side,
where the first round's buffers differ in name and place from
release_1_2_b's; why the extra change in that round moved them was not
traced. The ECO repairs hold to 0.05 ns
on its estimate, its extraction after the second round read +0.023 ns at
fast, and the rounds take any positive slack as clean.

3 Release check
---------------

The release check is ``signoff run signoff/derby_dmap.toml --release -j 4``
in a fresh clone beside the project's lock, with a copy of this run's build
folder, on the commit that adds this record. On 6f65d13 it printed
``SIGNOFF PASS derby_dmap: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` after 1,115 s. Its lock group passed (2 of 2 items), its
goals group 3 of 3 and its record group 18 of 18, each figure recorded as
measured (hold 0.02085 ns, setup 0.62484 ns, power 86.904 mW). Its DRC group
noted that the kit's extra rules were not run (a release of over 10,000
cells) and that density was not checked.

A first run of the same check, on a tree whose runs/signoff.csv still held
release_1_2_b's figures, also printed SIGNOFF PASS with 30 groups after
about 21 minutes, its longest group the mutants (1,263 s). Its record group
passed because each of release_1_2_b's figures lay within its tolerance of
this run's (hold 0.0557 ns recorded against 0.0209 ns measured, within
0.174 ns), so that run does not count as this release's check.

4 Own checks
------------

``make signoff`` ended with ``signoff: 15 passed, 0 failed``. The own checks
on the final layout gave the results below.

==================  ==========================================================
Check               Result
==================  ==========================================================
clock-checks        passed. Clock slew 0.196 ns at slow, register clock pins
                    at most 0.120 ns at typical. Insertion: latest register
                    2.274 ns (2.7 allowed), all 14 SRAM clock pins within 0.70
                    to 0.80 ns, from capture SRAM 1 at 0.701 ns (1.969 less
                    1.267 ns) to octave SRAMs 1 and 3 at 0.785 ns
cell-lists          passed, 186,911 cells
clock-check-cases   passed: every damaged layout failed, 1,655 s
floorplan-final     passed
scan-shift          passed on the final netlist, the broken chains failing
xcheck              passed, its broken cases failing
formal              passed
formal-mutants      passed, every mutated bound failing
views               passed
views-cases         passed, each damaged view failing
rc-check            passed, Metal2 to Metal5 within -0.4% to +2.6% of
                    extraction, the table a quarter high failing
margins             passed with 2.18, 2.06 and 0.79 ns in use, the damaged
                    endpoint failing at every stage
hold-cells          report written, 1,470 hold cells
eco-repeat          passed, run after ``make signoff`` as ``make eco-repeat
                    ECO_FIRST=build/flow/eco.odb``: a second ECO on the same
                    routed database gave a DEF equal byte for byte to this
                    run's (186,911 components), and the copy with one
                    component moved by a site failed the comparison
==================  ==========================================================

Capture SRAM 1 passes the lead check by about 1 ps. The step that was meant
to move it gave about 2 ps, so the pass rests on the ECO's window as much
as on the step, and a later layout can fall out again by as little.

5 Not run
---------

``make signoff`` was not run from an empty build folder at be031bb: the
stages before the ECO were taken from run release_1_2_b by their content
hashes. ``make margins``
was not run, since the routed extraction is release_1_2_b's, with no
near-critical endpoint to refit from.
