Run release_1_4: antenna diodes at the SRAMs
============================================

Run release_1_4 was ``RUN_NAME=release_1_4 make signoff RECORD=1`` in a
fresh clone with an empty build folder, 8 threads a stage. Its stages to the
clock tree ran at 0ee7789 (their inputs are unchanged since); the global
route stopped once at c857d83 and the ECO twice, at 5906b44 and c593414,
and the run that completed the ECO, finish, own checks and sign-off was at
cc2be25 (doc/flow.rst, sections 4.10 and 4.12). Sign-off printed
``SIGNOFF PASS derby_dmap: 28 passed``; ``make signoff`` ended with
``signoff: 16 passed, 1 failed``, the failure being the own insertion check.

1 How the run went
------------------

=================  ============  ===================================================
Stage              Time          Result
=================  ============  ===================================================
synth to cts       about 30 min  as in release 1.3's flow
groute             15 min        2,760 macro diodes before global route, 50 more
                                 after the repairs; no overflow; worst setup
                                 +0.409 ns, hold +0.09 ns; clock targets met.
                                 A first attempt with a 60 um reach stopped on 21
                                 unpaired SRAM pins
route              70 min        detailed route 2,893 s, 0 markers; antenna rounds
                                 for 22 and 1 nets
eco                1 h 47 min    three rounds; antenna repairs of 12 nets and 1
                                 net; 30 and 28 macro diodes added in rounds 1 and
                                 2. Two earlier attempts stopped (7 slew pins
                                 after the antenna repair; DPL-0017 with fill in)
finish             about 2 min
own checks and     2,784 s       run side by side; the strict antenna check took
sign-off                         2,784 s on 4 threads
=================  ============  ===================================================

2 Results
---------

============================  =========================================
Figure                        Run release_1_4
============================  =========================================
Setup, func                   +0.468 ns slow, +3.078 typical, +3.370 fast
Hold, func                    +0.113 ns slow, +0.079 typical, +0.051 fast
Setup, shift                  +7.466 ns slow
Die area                      4.13931e6 um2 (sign-off's figure)
Cell area                     1.17359e6 um2
Power at typical              86.91 mW (clock 14.57, sequential 35.47,
                              combinational 21.54, SRAMs 15.33)
Static IR drop                0.049% (0.59 mV)
clk_core arrival              1.921 ns at slow
Port skew                     0.270 ns
Antenna, DRC, LVS             sign-off's antenna, DRC and LVS groups passed
Strict antenna                0 markers on final.gds
============================  =========================================

The worst setup path is ``slot_select[7]`` to ``u_dpll.s1_count[25]``; the
worst hold path at every corner is ``u_octave.u_datapath.u_tdev.result[21]``
into octave SRAM 5's ``B_DIN[5]``.

3 Own checks
------------

Every own check of ``make signoff`` passed but one. The strict antenna check
read final.gds in 2,784 s and found 0 markers, and its cases failed the
diode joined only through Metal3 and passed the one joined on Metal2. The
insertion check failed on 6 SRAM clock pins outside 0.70 to 0.80 ns: capture
SRAM 0 at 0.697 ns, capture SRAM 1 at 0.695 ns, octave SRAM 5 at 0.696 ns
(both pins) and octave SRAM 0 at 0.813 ns (both pins). The ECO's first round
gave the capture branches the root rule and sized octave SRAM 0's buffer,
and its later rounds found no change of those branches nearer 0.75 ns. The
clock slew check passed.

4 Not run
---------

The release check (``signoff run --release``) was not run on this run's
records, and ``make eco-repeat`` was not run. Why the leads fell outside the
window where release 1.3's did not (the tree stage is the same; the
diodes change the routing around the SRAM pins) was not traced.
