Global route across the lower octave SRAM row
=============================================

This run routed the full design globally after the clock tree (flow/cts.tcl
on the placed database) to judge congestion before any detailed routing. The
global router was given 10 congestion iterations and allowed to finish with
overflow, so that the congestion map could be read.

Result
------

The router's final report, with layer adjustments of 0.3 on Metal2 and Metal3
and 0.15 on Metal4 and Metal5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          473406        249528           52.71%             0 /  4 / 7316
    Metal3          616303        368878           59.85%             4 /  1 / 51
    Metal4          572831        277666           48.47%             1 /  3 / 11109
    Metal5          781300        314103           40.20%             3 /  1 / 15
    Total          2443840       1210175           49.52%             8 /  9 / 18491

With the stock adjustments of 0.65 on Metal2 and 0.5 on Metal3 the router
still had overflow after 28 of 100 extra iterations (1.3 minutes each) and the
run was stopped.

Diagnosis
---------

18,441 of the 18,491 overflowing tracks are vertical, and all of them lie
between y = 1,000 and 1,400 um, on the lower row of octave SRAMs (y = 1,129 to
1,349 um) and just below it. The SRAMs block Metal1 to Metal4 and Metal5
runs across, so a net from the middle band to the octave channel can only
pass in the two 40 um gaps between the macros and beside the row's ends, about
315 um of the core's 2,370 um width.

1,483 signal nets cross the row. The octave registers are spread over both
sides of it (886 in the channel, 978 just below the row and 1,630 further down
in the middle band), and the placer filled the channel with other logic as
well, such as register read multiplexers fed from the correlator banks. The
octave engine does not fit the 140 um channel, so the row is crossed by its
own datapath.

Follow-up
---------

The floorplan must cut the number of nets that cross the lower row, for
example by a channel wide enough for the octave engine with the other logic
kept out of it, or wider gaps in the row. Detailed routing was not started.
The layer adjustments are to be judged again on the changed floorplan.
