Run clock_estimate: why the tree stage's SRAM leads move at extraction
======================================================================

The clock tree stage settles each SRAM clock lead within 0.72 to 0.78 ns on
the placement estimate, and the ECO can only shorten a lead. In run
release_1_1 the leads of octave SRAMs 0 and 3 came out of extraction 0.10
and 0.14 ns shorter than the tree stage had them, so they ended outside
0.70 to 0.80 ns (runs/release_1_1.rst, section 2; runs/eco_lead_trial.rst).
This run looks for the cause.

flow/clock_estimate.tcl (``make clock-estimate``; here OpenROAD on the
script with run release_1_1's build folder as FLOW_DIR, 4 threads) timed
run release_1_1's final layout (commit 53fe72f) twice at the slow corner in
mode func: on the placement estimate with the clock wire values of
flow/layer_rc.tcl, which the tree stage uses, and on the flow's own
extraction with the slow corner's capacitance spread, which the own checks
use. Both views time the same netlist and placement, so every difference is
the estimate's. The script then estimated again with three other clock wire
values and compared each with the extraction. It ran in a scratch folder
beside run release_1_1_b's ECO. Two trials on the routed database then
tried to lengthen the short leads (section 4). Nothing in the flow was
changed.

1 SRAM leads
------------

On the estimate the final layout's leads were within 9 ps of the tree
stage's own (0.743 to 0.913 against 0.743 to 0.909 ns; the ECO sized four
clock buffers), so hold repair, the router and the ECO moved the leads by
that much at most on the estimate, and the rest of the move is the
estimate's error. The shift is the estimate less the
extraction, for the SRAM clock pin, the mean clock of its registers, and
the lead (ns):

====================  =========  ===========  ==========  ==========
SRAM                  Lead est   Lead ext     Pin shift   Flop shift
====================  =========  ===========  ==========  ==========
capture SRAM 0        0.743      0.759        +0.098      +0.082
capture SRAM 1        0.752      0.807        +0.190      +0.135
octave SRAM 0         0.759      0.664        +0.163      +0.258
octave SRAM 1         0.759      0.751        +0.257      +0.265
octave SRAM 2         0.813      0.758        +0.213      +0.268
octave SRAM 3         0.768      0.634        +0.104      +0.238
octave SRAM 4         0.837      0.736        +0.130      +0.231
octave SRAM 5         0.913      0.844        +0.175      +0.243
====================  =========  ===========  ==========  ==========

The estimate reads the whole clock late: the latest register at 2.371 ns
against 2.209 ns extracted, the mean register at 2.149 against 2.031 ns.
In the octave channel the registers move by a near-even 0.23 to 0.27 ns,
while the SRAM pins move by 0.10 to 0.26 ns. The pins that move least are
those of octave SRAMs 0 and 3, whose branches each hold two nets of 540 to
645 um from the channel's tree to the SRAM, and those branches are slower
on extraction than estimated: on octave SRAM 3's feed and repeat nets the
driver delays rose from 148 and 153 ps to 171 and 173 ps and the wire
delays from 43 and 36 ps to 51 and 47 ps.

2 Clock stages
--------------

A stage is a clock net with its driver. By estimated length (estimated wire
capacitance over the capacitance per micron in use), the mean error of the
estimate, estimate less extraction, was:

============  ======  ==========  ============  ======================
Length um     Stages  Wire ps     Driver ps     Wire cap ext / est
============  ======  ==========  ============  ======================
0 to 50       102     -0.2        -2.1          1.167
50 to 150     693     -0.5        -4.9          1.224
150 to 300    833     -0.6        -6.8          1.287
300 to 600    466     +0.6        -9.2          1.275
over 600      76      +8.7        -3.8          1.062
============  ======  ==========  ============  ======================

Over all clock nets the extracted wire capacitance was 1.248 times the
estimate, so drivers read fast on the estimate. The longest nets read slow
instead: the root net ``net34207`` (1,162 um estimated) had 155 ps of wire
delay on the estimate and 77 ps extracted at 174 and 144 fF, and the
channel's net ``octave_clock`` (1,032 um) 140 and 72 ps at 154 and 155 fF,
so at about the same capacitance their extracted resistance was about half
the estimate's. The single clock wire resistance in use, 1.525 ohm per
micron of global-route length, was fitted over every clock net longer than
50 um, most of them short nets with many pins (runs/rc_fit.rst). These few
long nets ahead of every register carry most of the estimate's lateness.

Nets in the octave channel went the other way. The SRAM branches that end
short run along the channel's south edge: octave SRAM 3's feed and repeat
nets and octave SRAM 0's lie at y = 1,279 to 1,378 um, just above the south
octave row, and the global route of run release_1_1 (its wire length
report) put 540, 554, 504 and 554 um of them on Metal5. They carried 146,
149, 172 and 160 fF extracted against 80, 83, 94 and 96 fF estimated; the
channel's gate trunk net carried 313 against 196 fF, and several upper nets
of the channel's register tree 1.4 to 1.8 times their estimate. The wires
beside them were not looked at. Outside the channel, capture SRAM 1's feed
and repeat nets (515 and 506 um) carried 61 and 50 fF against 77 and 76 fF.

3 Other clock wire values
-------------------------

Each row sets the clock wire resistance and capacitance at every corner
(with the table's capacitance spread), estimates again and compares with
the same extraction. Lead errors are estimate less extraction, in the order
of section 1 (ns):

=============================  ===========================================  =======  ========  ========  =========
Clock wire values              Lead errors                                  Lead     Latest    Mean      Stage
                                                                            rms ps   register  register  rms ps
=============================  ===========================================  =======  ========  ========  =========
in use: 1.525 ohm/um,          -0.017 -0.055 +0.095 +0.008 +0.055 +0.134    77.7     +0.162    +0.118    11.3
0.1333 fF/um                   +0.101 +0.068
capacitance times 1.248        +0.032 -0.013 +0.148 +0.075 +0.130 +0.193    132.0    +0.371    +0.273    10.7
                               +0.181 +0.154
Metal4 and Metal5 resistance,  -0.013 -0.022 +0.074 -0.017 -0.020 +0.069    38.8     +0.017    +0.028    12.9
mean (0.848 ohm/um)            +0.010 -0.017
both                           +0.038 +0.028 +0.127 +0.048 +0.046 +0.121    76.4     +0.147    +0.170    9.8
                               +0.077 +0.057
=============================  ===========================================  =======  ========  ========  =========

Raising the capacitance to the extracted total brings the mean stage error
to zero but makes the arrivals later still, since it slows the long nets'
wires that are already too slow. A lower resistance, here the mean of the
table's Metal4 and Metal5 values, chosen only as a value near the long
nets' extracted resistance per micron, halves the lead error and puts the
latest register within 17 ps, but leaves octave SRAMs 0 and 3 0.07 ns
long, as their branch nets carry far more capacitance on extraction than
any single value for all clock nets gives them.

4 Trials on the routed database
-------------------------------

Two trials tried, on run release_1_1's routed database (the ECO's input,
equal to run release_1_1_b's), changes that make a lead longer, which the
ECO lacks. Each ran in a scratch folder with 7 threads beside run
release_1_1_b's ECO, and timed an extraction made the way the ECO makes
its own; on the routed database unchanged that extraction gave the ECO's
own leads before its first round to the picosecond.

Trial branch_spacing (runs/trials/branch_spacing.tcl) gave the feed and
repeat nets of octave SRAMs 0 and 3 the clock tree's non-default rule of
the root nets (``CTS_NDR_0``, double spacing) and routed them again:
0 router markers, 0 antenna nets.

=================================  ==========  ==========
Net                                Before, fF  After, fF
=================================  ==========  ==========
sram_clock_buffer_2_feed_net       175.1       111.5
sram_clock_buffer_2_repeat_net     153.5       93.8
sram_clock_buffer_5_feed_net       144.1       88.5
sram_clock_buffer_5_repeat_net     149.4       92.8
=================================  ==========  ==========

The leads, in the order of section 1 (ns):

==================  ===============================================
Database            Leads
==================  ===============================================
routed              0.761 0.806 0.659 0.747 0.752 0.621 0.725 0.835
branch_spacing      0.762 0.807 0.706 0.747 0.753 0.664 0.748 0.835
branch_size         0.762 0.806 0.705 0.747 0.753 0.661 0.747 0.835
==================  ===============================================

Octave SRAM 0's lead grew by 0.047 ns into the window and octave SRAM 3's
by 0.043 ns, to 0.664 ns, still short; octave SRAM 4's grew by 0.023 ns,
though none of its nets changed (its registers' clock was not traced).
Trial branch_size (runs/trials/branch_size.tcl) then gave octave SRAM 3's
clock buffer, an ``sg13g2_buf_4`` driving both clock pins, the
``sg13g2_buf_16``: its lead moved by -0.003 ns, and the reroute left one
antenna net. A stronger last buffer does not lengthen this lead, as run
planned_tree found for two others.

5 Conclusions
-------------

- The short leads of octave SRAMs 0 and 3 come from the placement
  estimate, not from routing changes or the ECO. A clock wire resistance
  fitted on all clock nets reads the few long nets ahead of every register
  twice as slow as extracted, so the estimate is late by about 0.16 ns at
  the latest register and later at the registers than at the SRAM pins;
  and the two SRAM branches routed on Metal5 along the channel's south edge
  carry about 1.7 to 1.8 times their estimated capacitance.
- Double spacing on an SRAM branch's long nets lengthens its lead by about
  0.045 ns on this layout, and is the one lengthening change found; a
  stronger last buffer is not. Given at the tree stage to every SRAM branch
  net, it would also bring those nets' extracted capacitance nearer the
  estimate. No full run has tried it.
- No single clock wire resistance and capacitance serves both the long and
  the short nets. Other candidates for the next attempt, none of them run:
  estimate the long clock nets with a resistance of their own, or time the
  SRAM branches and upper nets on a global route of the clock nets at the
  tree stage, which in run release_1_1 read later still (2.601 ns at the
  latest register) and would need its own fit.
- Each figure comes from one layout, and the model rows were chosen and
  judged on the same layout, so they show the direction and size of the
  error, not a validated correction. The trials changed a routed database
  outside the flow; neither is a layout that sign-off has judged.
