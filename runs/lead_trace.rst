Trial lead_trace: where release_1_4's SRAM clock leads moved
============================================================

Run release_1_4 left 6 of the 14 SRAM clock pins outside 0.70 to 0.80 ns
on its final layout. Its tree stage had settled every lead on the placement
estimate before any macro diode existed, and global route then placed an
``sg13g2_antennanp`` beside each SRAM clock pin. The trial reads each lead
on the tree stage's own estimate three ways, with
``runs/trials/lead_trace.tcl`` at 4 threads: on release_1_4's ``cts.odb``,
and on its ``groute.odb`` as laid and with the diodes on the SRAM clock nets
disconnected. The last reading lies within 0.003 ns of the tree stage's,
so the difference between the two global-route readings is the diodes'
load and wire. The ECO's first extraction of the routed database
(``reports/eco.txt``, round 1 before) gives the extracted lead.

1 Diodes
--------

The clock pins' 14 diodes stood 24 to 93 um from their pins (the octave
SRAMs' two pins share one net, so each octave clock net carries two diodes,
legalized up to 93 um out where the pins crowd). On the placement estimate
they shortened the leads as below (A_CLK, ns).

==================  ========  ==============  ===========  ============
Macro               Tree      Global route,   Diodes'      Extraction
                    stage     diodes laid     share        (ECO round 1)
==================  ========  ==============  ===========  ============
capture SRAM 0      0.725     0.719           -0.006       0.696
capture SRAM 1      0.713     0.712           -0.001       0.693
octave SRAM 0       0.855     0.844           -0.011       0.839
octave SRAM 1       0.832     0.825           -0.007       0.762
octave SRAM 2       0.804     0.790           -0.014       0.743
octave SRAM 3       0.821     0.809           -0.012       0.750
octave SRAM 4       0.824     0.809           -0.015       0.730
octave SRAM 5       0.792     0.780           -0.012       0.696
==================  ========  ==============  ===========  ============

2 Estimate against extraction
-----------------------------

The diodes explain 0.001 to 0.015 ns. The rest is the shift from the
estimate, diodes included, to extraction, which the tree stage's aims were
meant to take out (doc/flow.rst, section 5.7). The aims had been fitted on
run release_1_1, where that shift was -0.082 ns for the octave SRAMs and
+0.036 ns for the capture SRAMs. In release_1_4 it was -0.056 ns (standard
deviation 0.028 ns) for the octave SRAMs and -0.021 ns for the capture
SRAMs: both capture SRAMs came out 0.057 ns short of what the fit expected,
and octave SRAM 0 (-0.005 ns) 0.051 ns long of the octave mean. The tree
had settled octave SRAM 5 0.038 ns under its aim, outside its 0.03 ns
window and within the 0.05 ns that starts a new search, which put it at
0.696 ns.

3 ECO
-----

The ECO's lead step chose between a stage (+0.16 ns expected), the root
rule on long branch nets (0.022 ns a net) and one size step of the clock
buffer from a fixed table. In release_1_4 it gave the capture branches the
root rule and sized octave SRAM 0's buffer, and the next extraction
moved capture SRAM 0 by 0.004 ns, capture SRAM 1 by 0.002 ns and octave
SRAM 0 by -0.026 ns, after which no table step came nearer 0.75 ns.

``runs/trials/eco_lead_sizes.tcl`` timed every resize of the branches' own
clock buffers on release_1_4's final ECO database and extraction, without
applying any. One resize brings capture SRAM 0 to 0.726 ns, octave SRAM 0
to 0.745 ns and octave SRAM 5 to 0.731 ns; capture SRAM 1, whose branch is
already strong, reaches 0.701 ns at best.

4 Trial eco_lead_apply
----------------------

The ECO with the measured resize step was applied to release_1_4's routed
database, in a build folder of its own at 8 threads, twice. The build folder
did not outlast the session, so the figures below are those read from its
report while it ran.

At 8f4f5d1, where every buffer of the branch could be resized, the first
round moved capture SRAM 0 by +0.022 ns against +0.028 ns timed and octave
SRAM 5 by +0.048 ns against +0.036 ns, but the resize of octave SRAM 0's
feed, fed from the octave channel's tap, routed the tap net again and moved
the other octave SRAMs' leads by about +0.03 ns. In the second round two
repeaters resized on 400 um nets moved their leads by -0.112 and -0.116 ns
against -0.050 and -0.040 ns timed. In the third, the resize of octave
SRAM 1's feed moved every octave lead by +0.1 to +0.24 ns, and the fourth
round added stages to six branches. The run was stopped in the fourth
round's router call.

At c95c6b2, where the tap-fed buffer and buffers on nets of 100 um or more
are left out and leads are set in the first two rounds only, the first
round resized capture SRAM 0's and octave SRAM 5's clock buffers from
``sg13g2_buf_4`` to ``sg13g2_buf_8``, gave capture SRAM 1's long nets the
root rule and octave SRAM 0 a stage. The second round's extraction read the
leads below (ns, A_CLK then B_CLK), the other octave SRAMs unmoved by the
first round's changes; the second round resized a buffer on each of capture
SRAM 1's and octave SRAM 0's branches. The trial's later extractions were
not read before the session ended.

==================  ==============
Macro               Round 2 before
==================  ==============
capture SRAM 0      0.720
capture SRAM 1      0.695
octave SRAM 0       0.693, 0.692
octave SRAM 1       0.760, 0.760
octave SRAM 2       0.741, 0.741
octave SRAM 3       0.759, 0.759
octave SRAM 4       0.730, 0.730
octave SRAM 5       0.710, 0.711
==================  ==============

5 Fix
-----

The tree stage places each SRAM clock pin's diode before the lead search and
hangs it with its pin, the aims are refitted on the figures of section 2
(octave +0.06 and capture +0.02 ns at the tree stage, +0.18 and +0.09 ns at
global route), and the ECO's lead step, in its first two rounds, tries
resizes of the branch's buffers below the tap-fed one whose nets span under
100 um on the extraction in hand, and single resizes of those on longer
nets where none of the former lands in the window, and takes the measured
lead nearest 0.75 ns, the stage and the root rule competing only where no resize lands
in the window (doc/flow.rst, sections 4.9, 4.12 and 5.7).
