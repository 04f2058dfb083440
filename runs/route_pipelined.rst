Detailed route and first extraction
===================================

This run took the global route of run groute_pipelined (commit 5f7252e)
through flow/route.tcl and then flow/eco.tcl, at 8 threads.

Detailed route
--------------

The first detailed route converged from 4,000-odd markers in the first
iteration to none in about 30 minutes. The routed wire is 4.41 m: Metal2
1.14 m, Metal3 1.85 m, Metal4 0.54 m, Metal5 0.89 m, nothing on Metal1 or the
top metals; 424,000 vias.

Antennas
--------

check_antennas then reported 72 nets (77 pins) over the cumulative area
ratio of 200: 61 on Metal4, 14 on Metal3 and 3 on Metal2, ratios from 200.6 to
830 (median 275). Three rounds of diodes added 285 sg13g2_antennanp cells,
every violating net got three, and each round left the same 72 nets. The
verbose check of one net shows why::

    Net: _01944_
      Pin:   u_correlator.product_q_high\[7\]$_DFF_P_/D
        Layer: Metal3
          Cumulative area ratio:  237.57
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
        Layer: Metal4
          Cumulative area ratio:  238.75
          Required ratio: 14664.00 (Cumulative area)

The diode 1.4 um from the pin joins the net only through Metal4, so it
counts from Metal4 up and not for the Metal3 segment that charges the gate.
Each round cost a full detailed route (about 10 minutes). The diode rounds
were taken out of the ECO stage; the route stage keeps them.

First extraction
----------------

The ECO stage's own extraction of this routed database read, at the slow
corner, setup -1.256 ns against -0.25 ns on global-route parasitics, hold
+0.046 ns at the fast corner, and 193 slew, 13 capacitance and 18 fanout
violations against none at global route. The worst slews (2.15 ns against
1.2) were on hold buffers and register-file nets, and several SRAM data pins
exceeded their 0.6 ns limit. The layer RC that placement and global route
use is still the platform's; the extraction shows it is low, which is what
the RC fit of this pass corrects.

The ECO's estimate after repair read setup +0.049 ns with 96 slew violations
left. Its legalization then stopped on three overlaps: detailed routing had
left every cell FIRM, so a resized buffer overlapped a tie cell and neither
could move. Standard cells are now PLACED again before the repair (commit
96c3990).
