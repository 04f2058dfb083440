Run eco_lead_trial: the ECO's new limit test and lead step on release_1_1's routed database
===========================================================================================

Run release_1_1 failed sign-off on one capacitance pin that the ECO's
violation count had missed, and set no SRAM clock lead because its rounds
ended after one clean extraction (runs/release_1_1.rst, sections 4 and 5).
The ECO of commit b2aa77d judges transition and capacitance on a listing of
the pins nearest their limits, buffers drivers within 2% of a limit, and
sets leads in every round on the timing that follows the clock buffers'
sizes. This trial ran that ECO (``openroad flow/eco.tcl``, 8 threads, the
stage's pinned count) on run release_1_1's routed database in a scratch
folder, then ``flow/finish.tcl`` and ``signoff run signoff/derby_dmap.toml
-j 7`` on the result. It was a trial of the ECO, not a ``make signoff``: the
own checks were not run, and the figures below are not in
runs/signoff.csv.

The ECO of b2aa77d printed its listing at OpenSTA's default two decimals.
That was found during the trial (section 3) and changed to five in commit
47fee50, so the trial's margin caught every pin whose slack printed as
0.00, that is within 5 fF or 5 ps of its limit, and its own test of a
violation read slacks rounded to 0.01.

1 ECO rounds
------------

==========  =========  =========  =========  =====  ===========  ======  ==============
Round       Setup ns   Hold slow  Hold fast  Slew   Capacitance  Fanout  Nets rerouted
            before     before     before     pins   pins         nets
==========  =========  =========  =========  =====  ===========  ======  ==============
1           +0.338     +0.023     +0.011     97     4            0       280
2           +0.337     +0.149     +0.042     11     0            0       30
3           +0.337     +0.149     +0.053     2      0            0       12
4           +0.337     +0.149     +0.054     0      0            0       .
==========  =========  =========  =========  =====  ===========  ======  ==============

Round 1 gave the next size to 4 clock buffers and buffered 77 drivers
(release_1_1: 69), round 2 one and round 3 two. The extraction ahead of
round 4 was clean, so the rounds ended there, with one clock net across
the south octave row (the planned crossing). The ECO ran from 03:59 to
07:21, 3 hours 22 minutes. Each round's own
router passes and diode rounds took most of its time: round 2 rerouted 30
nets, and its detailed route took 17 minutes and one diode round about 20
more, since every router call redoes pin access on the whole block
(6 minutes) and its first pass over the whole die.

The 14 SRAM clock leads before each round (ns; capture SRAMs 0 and 1, then
octave SRAMs 0 to 5 with both pins each):

==========  =====================================================
Round       Leads
==========  =====================================================
1           0.761 0.806 0.659 0.659 0.747 0.747 0.752 0.752
            0.621 0.621 0.725 0.725 0.835 0.835
2           0.760 0.781 0.676 0.676 0.753 0.753 0.759 0.759
            0.646 0.646 0.741 0.741 0.852 0.852
3           0.760 0.781 0.675 0.675 0.752 0.752 0.759 0.759
            0.646 0.646 0.741 0.741 0.823 0.823
4, final    0.761 0.781 0.675 0.675 0.752 0.752 0.759 0.759
            0.646 0.646 0.741 0.741 0.823 0.823
==========  =====================================================

The lead changes, with what each did by the next extraction:

- Capture SRAM 1 at 0.806 ns: its clock buffer sized from
  ``sg13g2_buf_8`` to ``_4`` in round 1, expected to shorten the lead by
  0.06 ns; it read 0.781 ns after (-0.025 ns), inside the window.
- Octave SRAM 5 at 0.835 ns: its clock buffer sized from ``sg13g2_buf_16``
  to ``_8`` in round 1, expected to shorten the lead by 0.04 ns; it read
  0.852 ns after (+0.017 ns, the wrong way, with 4 clock buffers sized in
  the same round). Sized to ``_4`` in round 2, expected -0.06 ns, it read
  0.823 ns after (-0.029 ns); in round 3 no change came nearer 0.75 ns.
- Octave SRAMs 0 and 3 at 0.659 to 0.676 and 0.621 to 0.646 ns: their
  leads are too short, and the ECO has no change that lengthens a lead
  (taking a stage out is no longer offered, section 3).

2 Sign-off on the result
------------------------

``flow/finish.tcl`` wrote the final database, GDS, DEF, netlist and
extraction and stopped at its last step, the layout picture, because the
scratch folder had no ``runs/`` folder to write it to. ``signoff run`` then
judged the final database and GDS (the clone of commit b2aa77d, ``-j 7``,
started at 07:25, with the ECO of release_1_1_b beside it) and gave
``SIGNOFF FAIL derby_dmap (not signed off): 28 passed; failed: record; not
applicable: lock, frozen, rebuilt, levels, faults``. Every technical group
passed, electrical (19 of 19), slack (36 of 36), DRC (5,413 s), LVS and
antenna among them. The record group compares a run without ``--record``
with the figures recorded in runs/signoff.csv, release_1_0_b's, and failed
because the layout differs from that release:

======================  ==============  ===============
Figure                  This trial      Recorded
                                        (release_1_0_b)
======================  ==============  ===============
Setup slack             +0.337 ns       +0.152 ns
Cell area               1,149,900 um2   1,178,800 um2
Wire length             4,331,400 um    4,433,500 um
======================  ==============  ===============

Its other figures: hold +0.054 ns, power 85.97 mW, 46,536 cells after
synthesis, 43,186 timed endpoints.

Three own checks were run by hand on the final layout, from the scratch
folder: ``checks/clock_slew.tcl`` passed (worst 0.375 ns at
``octave_gate_feed_0/A`` at slow, register clock pins at typical at most
0.113 ns), ``checks/cell_lists.tcl`` passed (186,686 cells, none barred
outside its allowed use), and ``checks/insertion.tcl`` failed on the six
SRAM clock pins above, with the latest clk_core register at 2.222 ns
(2.209 ns on the main tree, 2.222 ns in the channel). The other own checks
were not run on this layout.

3 Findings
----------

- ``remove_buffers`` on the routed database stopped with GRT-0703 ("No
  segment was found in the routing that connects to the pin position") on
  octave SRAM 0's trim buffer, in a first start of this trial whose lead
  step still offered to take a stage out. Timed after the half-done
  removal, that SRAM's lead read 0.895 ns against 0.659 before, 0.236 ns
  more rather than the 0.12 ns assumed, so the change would have missed the
  window anyway. Commit b2aa77d dropped the option.
- The listing of ``report_check_types -max_count`` prints two decimals by
  default. On release_1_1's final layout, with the ECO's last extraction of
  it, A_DOUT[29] read ``0.06 0.06 -0.00`` and the test found no negative
  slack. With ``-digits 5`` (commit 47fee50) the same test lists
  ``u_octave.u_octave_sram_1.u_macro/A_DOUT[29]`` and
  ``u_octave.u_octave_sram_4.u_macro/A_DOUT[17]`` over their limit and is
  not clean, where ``sta::max_capacitance_violation_count`` reads 0: the
  new test fails on that layout, as it must.
- Sizing an SRAM's clock buffer down moved its lead by -0.029 to +0.017 ns
  against +0.04 to +0.06 ns expected. The step table, measured on
  release_1_0_b's tree, does not fit the planned tree's SRAM branches.
