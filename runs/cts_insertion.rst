Clock tree insertion and SRAM clock lead
=======================================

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

Not checked
-----------

Arrivals rest on placement parasitics with the platform's layer RC, before the
fit to this block's extraction. The tree has not been routed or extracted.
