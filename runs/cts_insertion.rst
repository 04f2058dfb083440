Clock tree insertion and SRAM clock lead
========================================

These runs built the clk_core and clk_reg trees on the placed full design
(9,864 clk_core registers, 124 clock gates, 8 SRAMs, 14 SRAM clock pins) and
decided the options of flow/cts.tcl. Arrivals are the late clock arrival at
the register clock pins at the slow corner, on placement parasitics.

Cause
-----

The first tree used a buffer every 100 um and left the root at the centre of
the sinks. Every register came later than the 2.7 ns limit::

    [INFO CTS-0021]  Distance between buffers: 2 units (100 um).
    [INFO CTS-0036]  inserted 64 delay buffers
    clk_core flops 9864 min 3.038 q10 3.233 q50 3.413 q90 3.528 max 3.808

The worst path showed three causes. The port's driver charged 0.17 pF of wire
from the south-edge pin to the root (0.46 ns, 0.54 ns of slew). Long branches
held chains of four or five sg13g2_buf_8 a few picoseconds of wire apart, at
0.12 ns each. The tree builder takes the clock gates as macros, and the delay
buffers that balance gated against free branches were added on both.

Fix
---

Buffers now stand up to 300 um apart, the clock gates are clustered in fours
within 200 um, and after the tree a sg13g2_buf_16 beside each clock pin takes
over the wire to the root. A buffer inserted at the pin before the tree was
tried first and made the tree builder add 388 delay buffers (median 10.9 ns),
so it is placed afterwards.

The SRAM clock pins are taken off the tree before it is built and hung on
trunk nets afterwards. Hanging them straight on early trunk nets put long
wires on the root (1.41 ns of slew at the branch buffer) and pushed every
register 0.45 ns later. Each branch now has a feed buffer beside the tap and
a buffer beside the macro's pins, and all macros are tried together, one
timing update a round (71 s instead of over 17 minutes one trial at a time).
Small trees whose root drove 16 to 32 clusters broke the fanout limit of 8,
so those loads are split behind added sg13g2_buf_8.

Results
-------

The table below gives the clk_core register arrival in ns for each step.

=======================================  =====  =====  ======  =====  ===========
Tree                                     Min    Q10    Median  Max    Delay buffers
=======================================  =====  =====  ======  =====  ===========
Buffers 100 um apart                     3.038  3.233  3.413   3.808  64
Buffers 300 um apart                     2.284  2.592  2.702   2.883  46
Gates clustered in fours                 2.120  2.427  2.549   2.744  25
Root buffer beside the pin               1.863  2.175  2.328   2.524  25
Flow script, SRAM branches, repair       1.904  2.214  2.345   2.593  25
=======================================  =====  =====  ======  =====  ===========

After the flow script the SRAM clock pins lead their registers by 0.69 to
0.77 ns; two macros settled at 0.69 ns, outside the 0.72 to 0.78 ns window
that the script aims for. clk_reg arrives at 0.71 to 0.73 ns.

Hold repair after the tree inserted 1,684 hold cells for 2,631 endpoints.
One endpoint still fails by 1.17 ns: a scan hop from a clk_reg register
(u_bridge.u_running_sync.q) into a clk_core register, which the chain order
must remove. Setup stayed at -1.69 ns (TNS -1,885 ns, 1,768 endpoints) through repair,
because the placed design already missed by 1.95 ns.

Fenced octave channel
---------------------

The next floorplan fences the octave engine into a 235 um channel between the
SRAM rows, at 12 clients (8,641 clk_core registers). The first tree on it
stopped in legalization::

    [ERROR DPL-0036] Detailed placement failed.

The tree's buffers join no group, so those in the exclusive fence could not be
placed. The script now lets every new buffer that stands in a fence join it
before each legalization.

The host read register's 192 bits lie along the whole channel, and its tree
ended in leaf nets of six registers over up to 1.2 mm, driven from below the
lower SRAM row (0.49 ns of slew at the registers). Nets into registers that
span over 400 um are now split like the wide roots (37 buffers). Splitting at
150 um took 1,787 buffers and raised the latest arrival to 2.98 ns. Moving
leaf buffers into the fence, to their registers, raised it to 2.99 ns, and
moving whole branches to 3.21 ns, because the wire then crossed the row from
the parent, once from the weak clock gate itself. Both were dropped.

The table below gives the clk_core register arrival in ns on the fenced floorplan.

=======================================  =====  =====  ======  =====
Tree                                     Min    Q10    Median  Max
=======================================  =====  =====  ======  =====
Flow script                              2.076  2.314  2.497   2.764
Leaf nets split at 150 um                2.063  2.309  2.551   2.980
Leaf buffers moved into the fence        2.068  2.319  2.501   2.993
Branches moved into the fence            2.086  2.346  2.496   3.206
=======================================  =====  =====  ======  =====

With the flow script the SRAM clock pins lead by 0.72 to 0.79 ns, setup is
-0.02 ns (TNS -0.04 ns) and hold +0.07 ns after 32 hold cells. The latest
register, 2.76 ns, is over the 2.7 ns limit on placement parasitics, on the
host read branch.

Not checked
-----------

Arrivals rest on placement parasitics with the platform's layer RC, before the
fit to this block's extraction; routed and extracted figures are in the
routing records.
