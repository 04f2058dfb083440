Run cts_row_crossing: clock nets across the south octave SRAM row
=================================================================

The own clock checks failed on the signed-off layout of run
closure_eco_clock: the latest clk_core sink at 2.732 ns with 5% OCV against
2.7, four octave SRAM leads under 0.70 ns and 0.676 ns of slew at
``clkbuf_leaf_21_clk_core/A``. This record traces those misses to the clock
nets that cross the south octave SRAM row, and tries two changes at the
clock tree and global route. Neither went further than global route, and
neither is in the flow.

1 Cause
-------

Every clock net of the final layout of closure_eco_clock was timed at the
slow corner on the extraction of the insertion check, and again on the
clock tree stage's database of release_1_0 with placement parasitics (the
same tree, since closure_eco_clock continued from release_1_0's routed
database). The wire delay of a net is its latest load's arrival less its
driver's.

=====================================  =======  ===========  ===============  ==========
Clock nets                             Count    Median       Over 80 ps       Worst
=====================================  =======  ===========  ===============  ==========
Crossing the south octave row          44       85 ps        24               354 ps
All others                             2,241    4 ps         1                152 ps
=====================================  =======  ===========  ===============  ==========

Nineteen of the twenty clock nets with the most wire delay cross the row.
On the crossing nets the placement estimate gave a median of 37 ps where the
extraction found 85 ps. The worst is the net that feeds the octave term
counters' gated branches::

    clkbuf_3_4__f_clk_core/X (sg13g2_buf_16)     at (1079, 915) um, main logic
      delaybuf_15_clk_core/A                     at (1074, 869) um
      clkbuf_leaf_21_clk_core/A                  at (1038, 1387) um, channel
    estimate 33 ps, 82 ps slew; extraction 354 ps, 676 ps slew
    2.21 kohm and 0.352 pF extracted

Its route leaves the main logic through the gap between octave SRAMs 4 and
5 (x = 1,563 um), climbs past the north row to y = 1,714 um, runs west above
it to x = 850 um and comes down into the channel through the gap between
octave SRAMs 0 and 1: about 1.9 mm of wire for a span of 515 um. The SRAMs
block Metal1 to Metal4, so a vertical route can pass the rows only in the
40 um gaps between macros or beside the rows, and the horizontal tracks in
the channel are taken by the octave engine.

The crossings come from the tree builder, which places buffers as if the
rows were open. Buffers that fall on the south row are legalized just below
or just above it, so many branches go down and up again: in
closure_eco_clock ``clkbuf_5_15_0_clk_core_regs`` stands in the channel and
drives four buffers below the row, each of which drives leaf buffers back
in the channel. The SRAM clock branches of the octave SRAMs cross the row
as well (all their taps are in the main logic), so their leads, set on the
placement estimate, shift after routing.

2 Global route with clock layers Metal4 and Metal5
--------------------------------------------------

The clock tree stage's database of release_1_0 was routed globally twice
with the flow's layer adjustments, the first with clock nets on Metal2 to
Metal5 as in the flow and the second on Metal4 and Metal5, and timed at
the slow corner with global-route parasitics:

=================================  ==============  ==============
Figure at global route             Metal2-Metal5   Metal4-Metal5
=================================  ==============  ==============
Overflow                           0               0
Clock nets with a load over 0.3    28              18
ns of slew
Worst clock net wire delay         0.816 ns        1.656 ns
=================================  ==============  ==============

The upper layers do not remove the detours, because Metal4 is blocked over
the SRAMs as well, and one net got worse. The change was not kept.

3 Clock buffers on their loads' side
------------------------------------

A trial step in the clock tree stage, after the tree and its net splits,
took the clock buffers from the leaves upwards and put each at the centre
of its loads on the side of the south row where most of them stand (in the
channel, with the fence's group, or below the row). A buffer with loads on
both sides was cloned for the smaller part while its input net had fewer
than 8 loads. The SRAM clock branches were then searched only among taps on
their own side. The step ran on release_1_0's placed database at commit
1ece698 with the rest of the stage unchanged.

=================================  ===============  ===============
Figure                             Flow             Trial
=================================  ===============  ===============
Buffers moved, cloned              none             56, 35
Clock nets crossing the row        44 (final)       1 (after the step)
clk_core arrival at the tree,      2.213, 2.536     2.428, 2.850
median and latest, ns
SRAM leads at the tree             0.704 to 0.793   0.716 to 0.795
Clock nets with a load over 0.3    28               1
ns of slew at global route
Latest register clock at global    3.711            3.158
route, ns
Register clock pins over 2.57 ns   2,331            7,770
at global route
Worst setup slack at global        -1.59            -1.97
route before repair, ns
=================================  ===============  ===============

The detours went away, but the crossings gathered on the root net: it then
drove two clones in the channel about 1.5 mm away, and its wire delay rose
to 0.51 to 0.69 ns on the placement estimate and 0.48 ns with 0.91 ns of
slew at global route, which made the whole tree 0.2 ns later. The trial
was not taken further. The step needs one planned crossing into the
channel, from a strong buffer through a gap between the SRAMs with a
repeater on each side, and the channel's subtree balanced against the main
logic's with that crossing counted; that is not yet written.

4 Not run
---------

Neither trial was routed in detail, extracted or signed off, and neither
changed the flow; the figures above are estimates at the clock tree stage
and at global route.
