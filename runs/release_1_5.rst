Run release_1_5: SRAM clock leads settled with the diodes in place
===================================================================

Run release_1_5 was ``RUN_NAME=release_1_5 make signoff RECORD=1`` from an
empty build folder, 8 threads a stage. Its stages up to detailed route ran
at ad747cb (their inputs are those of c95c6b2). Its first ECO, at ad747cb,
left octave SRAM 0's lead at 0.814 ns (section 2); the ECO, finish, own
checks and sign-off were then run again at 03431bc in a fresh clone, on a
copy of the build folder, which took every stage up to detailed route by
its content hashes.
Sign-off printed ``SIGNOFF PASS derby_dmap: 28 passed``, and ``make
signoff`` ended with ``signoff: 17 passed, 0 failed``.

1 How the run went
------------------

=================  ============  ===================================================
Stage              Time          Result
=================  ============  ===================================================
synth to cts       30 min        tree stage leads on the placement estimate, the
                                 clock pins' diodes in place: capture 0.764 and
                                 0.802 ns, octave 0.815, 0.823, 0.804, 0.821,
                                 0.803 and 0.790 ns
groute             10 min        no overflow; setup met after repair (worst
                                 negative slack 0), hold +0.09 ns, two hold
                                 buffers over their slew limit on the estimate,
                                 left to the ECO; every clock target met, leads
                                 0.840 and 0.874 ns (capture), 0.890 to 0.983 ns
                                 (octave)
route              70 min        detailed route 0 markers; antenna check 0 nets
eco (ad747cb)      51 min        two rounds; octave SRAM 0 left at 0.814 ns
                                 (section 2)
eco (03431bc)      47 min        three rounds, the third clean; antenna repair of 10
                                 nets; 29 and 30 macro diodes added in rounds 1
                                 and 2 (section 3)
finish             about 2 min
own checks and     3,193 s       run side by side; the strict antenna check read
sign-off                         final.gds in 1,166 s on 4 threads, sign-off's DRC
                                 group took 2,720 s
=================  ============  ===================================================

The first extraction of the routed database put the leads at the figures
below (ns, ``A_CLK`` then ``B_CLK``), against 0.75 ns plus the offsets that
the global route stage aims at (capture 0.09, octave 0.18 ns).

==================  ===============  =====================  ============
Macro               Global route     Extraction, ECO        Shift
                    estimate         round 1
==================  ===============  =====================  ============
capture SRAM 0      0.840            0.790                  -0.050
capture SRAM 1      0.874            0.782                  -0.092
octave SRAM 0       0.983, 0.982     0.819, 0.820           -0.164
octave SRAM 1       0.948, 0.947     0.767, 0.767           -0.181
octave SRAM 2       0.917, 0.917     0.783, 0.783           -0.134
octave SRAM 3       0.978, 0.978     0.805, 0.804           -0.173
octave SRAM 4       0.914, 0.914     0.831, 0.831           -0.083
octave SRAM 5       0.890, 0.890     0.725, 0.725           -0.165
==================  ===============  =====================  ============

Five of the eight macros came out inside the ECO's window (0.705 to
0.795 ns); the shift from estimate to extraction spread from -0.05 to
-0.18 ns, so the ECO's lead step had three branches to set.

2 The first ECO
---------------

The first ECO, at ad747cb, ran two rounds. Its report and log were
overwritten when the own checks of the same ``make signoff`` started the ECO
again (the ECO script's comments had been edited after ``make`` had hashed
it, so the later ``make`` calls took the ECO as out of date; those ECOs were
stopped, and the first ECO's database with them), so the figures below are
those read from its report while it ran and from the own insertion check on
its final database, which the stopped ECOs left in place.

- Round 1: octave SRAM 4 (0.831 ns) got a stage (+0.16 ns expected); for
  octave SRAMs 0 (0.819 ns) and 3 (0.804 ns) no change of the branch came
  nearer 0.75 ns.
- Round 2, leads before: 0.794, 0.781, 0.811, 0.812, 0.758, 0.758, 0.775,
  0.775, 0.797, 0.796, 0.679, 0.679, 0.714, 0.714 ns. Octave SRAM 4's clock
  buffer went to ``sg13g2_buf_8`` (0.679 to 0.714 ns expected); octave SRAMs
  0 and 3 again had no change nearer 0.75 ns.
- Final database, own insertion check: 12 of 14 pins within 0.70 to
  0.80 ns, octave SRAM 0 at 0.814 ns on both pins, capture SRAM 0 at
  0.795 ns and octave SRAM 3 at 0.796 and 0.795 ns. Sign-off of its GDS
  printed ``SIGNOFF PASS derby_dmap: 29 passed``; its other own checks were
  stopped with the ECOs and not run.

Octave SRAM 0's branch is its clock buffer (``sg13g2_buf_4``, on nets of 15
and 88 um), a trim buffer (``sg13g2_buf_4``, 647 and 15 um) and a repeater
(``sg13g2_buf_16``, 636 and 647 um) below the tap-fed buffer. The only
resizes on short nets sped its clock up, a stage would have taken it to
about 0.66 ns, and the repeater, whose downsizing delays the clock, lay
beyond the 100 um resize reach. Octave SRAM 3's branch has no buffer on
short nets at all. Trial eco_lead_sizes (``runs/trials/eco_lead_sizes.tcl``
at 4 threads, on the routed database and its own extraction, no change
applied) timed every resize with the reach lifted: the repeater at
``sg13g2_buf_8`` puts octave SRAM 0 at 0.767 ns and octave SRAM 3 at
0.765 ns. From 03431bc the lead step times single resizes of the buffers on
longer nets where no resize on short nets lands in the window (doc/flow.rst,
section 4.12).

3 The ECO at 03431bc
--------------------

- Octave SRAM 0: 0.819 ns in round 1, its repeater resized to
  ``sg13g2_buf_8`` (0.766 ns timed); 0.758 ns in round 2; 0.760 ns after
  the rounds.
- Octave SRAM 3: 0.804 ns in round 1, its repeater resized to
  ``sg13g2_buf_8`` (0.764 ns timed); 0.665 ns in round 2, the repeater set
  back to ``sg13g2_buf_16`` (0.709 ns timed); 0.732 ns after the rounds.
- Octave SRAM 4: 0.831 ns in round 1, a stage added (0.671 ns expected);
  0.678 ns in round 2, its clock buffer resized to ``sg13g2_buf_8``
  (0.713 ns timed); 0.721 ns after the rounds.

Octave SRAM 0's repeater moved its lead by -0.061 ns against -0.053 ns
timed, and octave SRAM 3's by -0.139 ns against -0.040 ns; undoing the
latter in round 2 moved it by +0.077 ns against +0.044 ns timed. Both
repeaters lie on nets of 540 to 650 um, which the round routes again, so
a resize on them is timed without its rerouting; why octave SRAM 3's
rerouted nets came out so much slower was not traced. The third round's
extraction was clean (setup +0.685 ns, hold +0.141 ns at slow and
+0.058 ns at fast), and after the antenna repair the leads read 0.795,
0.781, 0.760, 0.760, 0.761, 0.761, 0.778, 0.778, 0.732, 0.732, 0.721,
0.721, 0.717 and 0.717 ns.

4 Results
---------

============================  =========================================
Figure                        Run release_1_5
============================  =========================================
Setup, func                   +0.685 ns slow, +3.190 typical, +3.488 fast
Hold, func                    +0.142 ns slow, +0.108 typical, +0.058 fast
Setup, shift                  +7.464 ns slow
Die area                      4.13931e6 um2 (sign-off's figure)
Cell area                     1.17348e6 um2
Power at typical              86.82 mW (clock 14.50, sequential 35.47,
                              combinational 21.52, SRAMs 15.33)
Static IR drop                0.049% (0.59 mV)
clk_core arrival              1.919 ns at slow (port register mean)
Port skew                     0.258 ns
Clock slew, register pins     116.9 ps at typical
Antenna, DRC, LVS             sign-off's antenna, DRC (862 rules) and
                              LVS groups passed
Strict antenna                0 markers on final.gds
============================  =========================================

The worst setup path is ``u_tie.reference_4[1]`` to
``u_tie.base_less_origin[47]``; the worst hold path at fast is
``u_capture.write_value[9]`` into capture SRAM 1's ``A_DIN[9]``.

5 Own checks
------------

Every own check of ``make signoff`` passed. The insertion check read the
latest register at 2.307 ns and the 14 SRAM clock leads within 0.717
(octave SRAM 5) to 0.795 ns (capture SRAM 0). The clock slew check passed
(register clock pins at most 0.117 ns at typical). The strict antenna check
found 0 markers on final.gds, and its cases failed the diode joined only
through Metal3 and passed the one joined on Metal2. ``make eco-repeat
ECO_FIRST=build/flow/eco.odb``, run beside the ECO at 03431bc, gave a
second ECO whose DEF equals the first (188,515 components), and the copy
with one component moved failed. Sign-off's DRC group noted that density
was not checked.


6 Release check
---------------

The release check was ``signoff run signoff/derby_dmap.toml --release -j
12`` in a fresh clone beside the project's lock, with a copy of this run's
build folder, at 6ac032e, the commit that adds this record and runs/signoff.csv's
figures. It printed ``SIGNOFF PASS derby_dmap: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` after about 14 minutes. Its lock group
passed (2 of 2 items), its goals group 3 of 3 and its record group 18 of 18
(hold 0.058235 ns, setup 0.68511 ns, power 86.819 mW). Its DRC group noted
that the kit's extra rules were not run (a release of over 10,000 cells)
and that density was not checked; sign-off within ``make signoff`` ran the
full deck of 862 rules on the same GDS and passed it.
