Routing the fenced floorplan
============================

This run took the clock-tree database of the fenced floorplan (12 clients,
235 um octave channel) through flow/route.tcl with the layer adjustments of
0.45, 0.35, 0.10 and 0.10 on Metal2 to Metal5.

Legalization after repair
-------------------------

The first two attempts stopped in legalization::

    [INFO DPL-0035]  wire41019
    [INFO DPL-0035]  wire41021
    [ERROR DPL-0036] Detailed placement failed.

Both buffers came from repair_design on a host read net that runs from the
octave channel to the east edge over the upper SRAM row. The repair clamps
their place to the core's top edge, 1,701 um, so they stuck out of the core,
lay just outside the reach of the octave fence, and the nearest free rows were
more than 100 rows away. Buffers are now pulled inside the core before they
join a fence and are legalized.

The next attempt stopped in antenna repair::

    [INFO GRT-0012] Found 140 antenna violations.
    [INFO GRT-0302] Inserted 104 jumpers for 88 nets.
    [INFO GRT-0012] Found 55 antenna violations.
    [INFO DPL-0035]  ANTENNA_53
    [ERROR DPL-0036] Detailed placement failed.

Opening the fence to inclusive for the repair did not place the diode. The
global-route repair now inserts layer jumpers only, and diodes are inserted
after detailed routing, where a failed placement ends the repair rounds with
the violations reported instead of stopping the stage.

Timing at global route
----------------------

The table below gives the slow-corner figures of this run.

=============================  =========  ========  =========
Step                           WNS ns     TNS ns    Hold ns
=============================  =========  ========  =========
After the clock tree           -0.18      -0.67     +0.09
Global route, before repair    -2.54                -0.69
Global route, after repair     -2.23      -86.2     -0.47
=============================  =========  ========  =========

Setup repair at global route left 316 endpoints failing, led by the register
file's read multiplexer, and hold repair inserted one cell because every
further one cost setup. The worst endpoint lost 2.4 ns from the clock tree to
global route; how much of that survives extraction is in the stage margin
record.

Detailed route
--------------

Detailed routing started from zero overflow and was still converging when this
record was written::

    [INFO DRT-0199]   Number of violations = 29387.
    [INFO DRT-0199]   Number of violations = 9103.
    [INFO DRT-0199]   Number of violations = 842.
    [INFO DRT-0199]   Number of violations = 176.
    [INFO DRT-0199]   Number of violations = 136.
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 7.

Not checked
-----------

The routed, extracted figures of this run (router markers, antennas,
extracted timing, the clock checks, the layer RC fit and the stage margins)
were not in when this record was written. The ECO stage was not run on it.
