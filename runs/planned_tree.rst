Run planned_tree: the clock tree planned across the octave rows
===============================================================

Release 1.0 missed the own clock checks because 44 clock nets crossed the
south octave SRAM row and were routed two to four times their span around
it (runs/cts_row_crossing.rst). This run is the first of the planned tree
of the specification's clock tree section: the octave channel's sinks on a
tree of their own behind the one crossing ``octave_clock_cross``, through
the gap between octave SRAMs 4 and 5 (x = 1,543.3 to 1,583.1 um). It also
carries the barred-cell check in every stage, the ECO that stops on a
violation and sets SRAM leads both ways, and sign-off on the kit's Liberty.

The run started from the placed database of run release_1_0_b, since the
stages up to detailed placement are unchanged and repeat exactly, and ran
the stages from the clock tree on directly with OpenROAD, 8 threads each,
from a clone of the repository: the clock tree at commit 99c0964, global and
detailed route at f3d3842, and the ECO and later at 5c38f83 (the scripts of
the earlier stages are the same at all three). Global route ran with
``CLOCK_TARGETS=report``: the clock targets are starting values for this
tree, and the run was made to measure its shift to extraction.

1 Clock tree stage
------------------

The stage found 1,248 clk_core sinks in the octave fence, centred at
x = 1,251.1 um, and took the gap between octave SRAMs 4 and 5. The tree
builder's 29 delay buffers in the channel tree were taken out, 24 and then
19 channel clock gates were fed from earlier channel nets, and the crossing
was fed from the root buffer's net. The channel was then the later tree, and
two ``sg13g2_buf_16`` stages ahead of the main tree brought the medians
together; a third made them worse and was taken out again:

==================================  =========  =========  =========  =========
Trees at the slow corner, ns        Main       Main       Channel    Channel
                                    median     latest     median     latest
==================================  =========  =========  =========  =========
Crossing fed from the root buffer   1.994      2.110      2.198      2.426
One delay stage ahead of main       2.046      2.144      2.144      2.373
Two delay stages ahead of main      2.147      2.245      2.144      2.373
==================================  =========  =========  =========  =========

The stage's clock figures on the placement estimate are set against release
1.0's tree below. The release figures are those of run release_1_0_b at the
same stage.

==================================  ================  ================
Figure at the clock tree stage      release_1_0_b     planned_tree
==================================  ================  ================
Latest clk_core register            2.536 ns          2.428 ns
clk_core median register            2.213 ns          2.165 ns
Worst clock slew                    not recorded      0.303 ns
                                                      (``octave_clock_entry/A``)
SRAM leads                          0.704 to 0.793    0.743 to 0.926 ns
                                    ns                (octave SRAMs 2, 4, 5
                                                      over 0.78)
Clock nets across the south row     44                1
Hold delay cells after the stage    1,444             1,109
==================================  ================  ================

2 Global route
--------------

Global route had no overflow, met setup (WNS 0) with hold at +0.09 ns, and
added 7 hold cells, against 1,605 in release_1_0_b, whose global route read
WNS -0.90 ns. The crossing net routed 295.2 um (280.8 um on Metal2) for a
span of about 262 um, straight through its gap. The clock missed the
starting targets of flow/clock_targets.tcl, which the run only reported:

==================================  =========  ============  =================
Clock figure at global route        Target     Measured      Pin
==================================  =========  ============  =================
Latest clk_core register            2.50 ns    2.596 ns      an octave term
                                                             counter
Worst clock slew                    0.40 ns    0.352 ns      ``octave_clock_entry/A``
SRAM leads                          0.70 to    0.797 to      octave SRAM 5
                                    0.80 ns    1.047 ns      the highest
Clock nets across the south row     1          1             ``octave_clock_cross``
==================================  =========  ============  =================

3 Detailed route
----------------

Detailed routing ended with 0 router markers after two antenna rounds and
0 antenna nets.

4 ECO
-----

The routed layout was extracted with the kit's cell Liberty. Each round's
figures below are those of its extraction before the repair; slew,
capacitance and fanout are counts of pins.

=====  =========  =========  =========  =====  ===========  ======
Round  Setup ns   Hold slow  Hold fast  Slew   Capacitance  Fanout
=====  =========  =========  =========  =====  ===========  ======
1      +0.318     +0.079     +0.028     120    1            3
2      +0.311     +0.129     -0.012     8      1            3
3      +0.313     +0.150     +0.042     2      0            3
=====  =========  =========  =========  =====  ===========  ======

Release 1.0's routed layout read -0.617 ns in its first round. The third
round's own extraction had not finished when this record was written
(section 6). The three fanout pins are clock nets that the channel's gates were moved onto
(``clkbuf_1_0__f_octave_clock`` with 12 loads, ``clkbuf_1_1__f_octave_clock``
with 10, and ``clkbuf_1_0_0_u_octave.host_clk`` with 13); the ECO repairs no
clock net, so they stayed.

The SRAM leads on each round's extraction, in the order capture SRAMs 0 and
1, then octave SRAMs 0 to 5 with both pins each, and the change that the
round made, are given below.

=====  =====================================================  =============================
Round  Leads, ns                                              Changes
=====  =====================================================  =============================
1      0.770 0.792 0.674 0.674 0.757 0.757 0.717 0.717        none (leads are set from
       0.669 0.669 0.676 0.676 0.879 0.878                    round 2)
2      0.772 0.795 0.687 0.687 0.760 0.760 0.732 0.732        octave 0 and 3: clock buffer
       0.685 0.685 0.701 0.701 0.900 0.900                    to buf_16; octave 5: a stage
3      0.772 0.795 0.677 0.676 0.761 0.760 0.732 0.732        octave 0 and 3: trim taken
       0.653 0.653 0.698 0.698 0.766 0.766                    out; octave 4: buffer to
                                                              buf_8
=====  =====================================================  =============================

The added stage moved octave SRAM 5 by 0.134 ns, near the 0.16 ns assumed.
Sizing the clock buffer up moved the leads the wrong way (octave SRAM 0 by
-0.011 ns and octave SRAM 3 by -0.032 ns, against +0.04 ns expected),
because the stronger buffer's input load slows the stage ahead of it more
than it gains itself. Sizing up should therefore be left out of the
candidates, or measured per branch.

5 Faults found
--------------

Two faults of the clock tree step showed in this run.

- The gated branches were fed from any clock buffer in the channel, gated
  subtrees included. Twelve term counter level gates
  (``u_octave.u_terms.g_level[0]``, ``[1]``, ``[3]``, ``[5]`` to ``[9]``,
  ``[13]``, ``[14]``, ``[17]`` and ``[24]``) were hung behind the host
  gate ``u_octave.u_host_gate``, which changes the block's function: those
  levels would stop whenever the host gate is off. Release 1.0's final
  layout has no clock gate behind another. The step now feeds a gate only
  from nets reached from ``octave_clock`` through clock buffers, and the
  stage stops where the list of gates behind gates differs from the one
  before the tree (``gates_behind_gates`` in flow/procs.tcl).
- The same step counted a feed's free loads once per pass, so several
  gates could take one net, and three clock nets ended with 10 to 13 loads
  (above). Loads are now counted as gates are added, and a shared SRAM tap
  must have a free load.

A clock tree stage with both fixes was run once on the same placed
database, to the end of the stage only: no gate behind another, one
crossing clock net, worst clock slew 0.303 ns, but the latest clk_core
register at 2.631 ns on the placement estimate (channel 2.575 ns after the
main tree's two delay stages), because the gated branches can no longer be
fed from gated nets, and four octave SRAM leads over 0.78 ns (0.792 to
0.910 ns). That tree was not routed.

6 Not run
---------

When this record was written, the ECO's third round was still routing its
14 changed nets, so its last extraction and the leads after the third
round's changes are not known. Its extraction before that round still had
the three fanout pins on clock nets, which no round repairs, so the ECO is
bound to stop without writing its database, as it must. Neither the finish
stage, the own checks on a final layout nor sign-off ran on this tree. The
layout is in any case functionally wrong (section 5) and must not be
signed off. The figures above are the flow's own, on its extraction with
the kit's Liberty; none is sign-off's.
