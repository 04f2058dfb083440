Trial spacing_eco: the ECO's branch spacing step on release 1.1's routed database
==================================================================================

Trial spacing_eco ran the ECO of commit cd77073, which adds the branch
spacing step of section 4.12 of the flow document (a too-short SRAM lead
gets its branch's long nets on the clock tree's double-spacing rule), on
the routed database of run release_1_1_b (release 1.1), whose own ECO
(commit 47fee50) lacked the step. It was ``CLOCK_TARGETS=report
RUN_NAME=spacing_eco make signoff`` in a fresh clone of cd77073 with a copy
of release_1_1_b's build folder; the content hashes rebuilt nothing before
the ECO, whose script alone had changed. No ``RECORD=1`` was given, so
runs/signoff.csv was not written.

The ECO ran at its pinned 8 threads from 17:46 to 22:07 (4 h 21 min),
beside other runs for all of that time: ``signoff run --release`` of
release 1.1 (8 and then 4 jobs, 1 h 5 min), a second ECO on the same
database for ``scripts/eco_repeat.sh`` (stopped after 1 h 13 min, in its
first round, to free the cores), and the tree, global route and detailed
route of trial lead_aims (8 threads). Its time is therefore no measure of
the step's cost.

1 Rounds
--------

The ECO's report (``reports/eco.txt``), with release_1_1_b's ECO on the
same database beside it. The leads are in the order capture SRAMs 0 and 1,
then octave SRAMs 0 to 5 with both pins each.

=======  ==========================================  ==========================================
Round    spacing_eco                                 release_1_1_b
=======  ==========================================  ==========================================
1        leads 0.761 0.806 0.659 0.659 0.747 0.747   the same figures before the round; octave
         0.752 0.752 0.621 0.621 0.725 0.725 0.835   SRAMs 0 and 3 unchanged (no change came
         0.835 before; octave SRAMs 0 and 3: two     nearer 0.75 ns), capture SRAM 1 and octave
         branch nets each given CTS_NDR_0 (0.044 ns  SRAM 5 sized as in spacing_eco; 278 nets
         of lead expected); capture SRAM 1 sized to  rerouted
         buf_4, octave SRAM 5 to buf_8; 276 nets
         rerouted
2        leads 0.760 0.780 0.679 0.679 0.750 0.750   leads 0.760 0.780 0.670 0.670 0.750 0.750
         0.756 0.756 0.673 0.673 0.756 0.756 0.849   0.757 0.757 0.640 0.640 0.737 0.737 0.850
         0.849 before; octave SRAM 5 sized to        0.850 before; octave SRAM 5 sized to
         buf_4; 33 nets rerouted                     buf_4; 34 nets rerouted
3        leads 0.761 0.780 0.680 0.680 0.751 0.751   leads 0.760 0.780 0.669 0.669 0.748 0.748
         0.757 0.757 0.671 0.671 0.748 0.747 0.820   0.755 0.755 0.639 0.639 0.735 0.735 0.817
         0.819 before; no lead change; 8 nets        0.817 before; no lead change; 2 nets
         rerouted                                    rerouted
After    setup +0.328, hold +0.163 slow and +0.033   setup +0.336, hold +0.146 slow and +0.056
         fast, no slew, capacitance or fanout        fast, clean; leads 0.760 0.780 0.669 0.669
         violation; leads 0.761 0.780 0.679 0.679    0.748 0.748 0.755 0.755 0.639 0.639 0.735
         0.751 0.751 0.757 0.757 0.676 0.676 0.753   0.735 0.817 0.817
         0.753 0.822 0.822
=======  ==========================================  ==========================================

Every round's route ended with 0 router markers and 0 antenna nets.

2 What the step gained
----------------------

Set against release_1_1_b's ECO at the same point, the spacing lengthened
octave SRAM 0's lead by 0.010 ns (0.669 to 0.679 ns) and octave SRAM 3's by
0.037 ns (0.639 to 0.676 ns) at the end, against 0.044 ns expected for
each and against 0.047 and 0.043 ns in trial branch_spacing, where the
same nets were spaced on release_1_1's routed database alone
(runs/clock_estimate.rst, section 4). Octave SRAM 4, whose branch was not
touched, moved by +0.018 ns. Octave SRAM 5's two size steps ended it at
0.822 ns against release_1_1_b's 0.817 ns. The step did not bring either
short lead into the window, and after it the ECO had no change left for
either (``no change of its branch comes nearer 0.75 ns``), so 6 of the 14
SRAM clock pins stay outside 0.70 to 0.80 ns as in release 1.1. Hold at
the fast corner came out 0.023 ns lower than in release_1_1_b
(+0.033 ns).

Why the step gave less inside the ECO than alone was not traced: the
ECO's rounds reroute the step's nets together with the 270 or so nets of
the round's repairs, so their neighbours and tracks differ from the
trial's.

3 Own checks and sign-off
-------------------------

``make signoff``'s flow step ended after 15,988 s (the ECO and finish).
When this record was written, about 70 minutes into its checks, the own
checks had given: clock slew passed (0.368 ns at ``octave_gate_feed_0/A``
at slow, register clock pins at most 0.111 ns at typical); insertion
failed (latest register 2.209 ns on the main tree and 2.203 ns in the
channel, passed; octave SRAMs 0, 3 and 5 at 0.679, 0.676 and 0.822 ns,
outside); cell lists passed; the bad-layout cases were still running.
Sign-off had passed 26 groups (design, size, structure, bench, placement,
grid, antenna, crossings, coverage, equiv, parasitics, electrical, corners,
slack, macros, clocks, constrained, exceptions, sdc, gatesim, power, rtl,
routing, mutants, ir, lvs) and DRC had not ended, so this trial has no
sign-off verdict. The rest of the run was not recorded.
