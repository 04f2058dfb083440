.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

==================================
Derby-DMAP integration notes
==================================

1 Block
=======

Derby-DMAP is delivered as a hard block, ``derby_dmap``, with its GDS, LEF,
gate-level netlist, SPEF, SDC for the modes ``func`` and ``shift``, and
Liberty timing views at the slow, typical and fast corners. The die is
2,401.44 by 1,723.68 um. The block is the only instance in the chip. This note
gives what the chip must provide around it. Ports, formats and registers are
given in the Derby-DMAP interface specification.

The block is not signed off yet. Sections 2 to 9 give the figures of run
signoff_fifth, whose sign-off was open on setup and transition inside the
block. The later run release_1_0 met setup, hold and transition, and missed
on the clock tree: port skew 0.561 ns against 0.5 ns, a register clock pin at
362 ps of slew at typical, and octave registers at up to 2.900 ns of
insertion at slow against the 2.7 ns cap. Its port and clock figures are given
in section 10; they will change again with the fix of the tree. Each figure
names the run that made it. Figures marked (est.) rest on the typical corner
alone or on the SRAMs' abstract views and are estimates.

The corners are listed below.

=========  ==================  ==========================  =====================
Corner     Standard cells      SRAMs                       Wire capacitance
=========  ==================  ==========================  =====================
slow       1.08 V, 125 C       1.08 V, 125 C               nominal x 1.12
typical    1.20 V, 25 C        1.20 V, 25 C                nominal
fast       1.32 V, -40 C       1.32 V, -55 C               nominal x 0.88
=========  ==================  ==========================  =====================

The kit's extraction rules are nominal only, so the slow and fast parasitics
are the nominal extraction scaled by the kit's capacitance spread.

2 Neighbours
============

The block's neighbours and what each must do are given below.

=====================  ==========  ==============================================================
Neighbour              Edge        Requirement
=====================  ==========  ==============================================================
Deframer               west        Drives ``dfr_valid`` and ``dfr_data`` from flops on
                                   ``clk_core``, with at most 3.9 ns from its clock edge to the
                                   block pin. ``dfr_ready`` is low only while the core is in
                                   reset.
Timebase               west        Samples ``ref_slot`` with 4.3 ns from the block pin to its
                                   flops, and drives the reference phase of the client that
                                   ``ref_slot`` named on ``ref_phase`` two cycles later, with at
                                   most 3.5 ns from its clock edge to the block pin (section 5.2).
Clock synthesizer      east        Samples ``fw_valid``, ``fw_client`` and ``fw_word`` with
                                   4.3 ns from the block pin to its flops. There is no
                                   back-pressure.
Host bridge            south       Request and acknowledge on ``clk_reg``, with 8 ns outside the
                                   block in each direction.
Tester                 south       Scan ports and test controls (section 9).
=====================  ==========  ==============================================================

3 Pins
======

Signal pins sit on the die edge, on Metal3 on the west and east edges and on
Metal2 on the south edge. The north edge has no pin. The order along each edge
in the final layout of run signoff_fifth is given below, with positions in um
from the die's lower-left corner (y on the west and east edges, x on the south
edge). Buses run from bit 0 at the lower position.

=====  ==========================  =====  ==========  ==========  ===========
Edge   Ports, in order             Count  From (um)   To (um)     Pitch (um)
=====  ==========================  =====  ==========  ==========  ===========
west   ``dfr_valid``               1      227.64
west   ``dfr_data[0..63]``         64     233.52      610.26      5.88, 6.30
west   ``dfr_ready``               1      616.14
west   ``ref_phase[0..47]``        48     626.22      984.48      7.56, 7.98
west   ``ref_slot[0..3]``          4      992.04      1,014.72    7.56
east   ``fw_valid``                1      441.42
east   ``fw_client[0..3]``         4      451.08      481.32      10.08
east   ``fw_word[0..31]``          32     491.40      801.36      9.66, 10.08
south  ``clk_reg``                 1      20.16
south  ``rst_reg_n``               1      24.00
south  ``reg_req``, ``reg_we``     2      28.32       32.64       4.32
south  ``reg_addr[0..15]``         16     36.48       98.88       3.84, 4.32
south  ``reg_wdata[0..31]``        32     103.20      231.84      3.84, 4.32
south  ``reg_ack``, ``reg_err``    2      236.16      240.00      3.84
south  ``reg_rdata[0..31]``        32     244.32      372.96      3.84, 4.32
south  ``scan_in[7]``,             2      377.28      381.60      4.32
       ``scan_out[7]``
south  ``clk_core``                1      1,200.96
south  ``rst_core_n``              1      2,020.32
south  ``test_mode``               1      2,042.88
south  ``scan_en``                 1      2,065.44
south  ``scan_in[n]``,             14     2,088.00    2,381.28    22.56
       ``scan_out[n]``, n = 0
       to 6, alternating
=====  ==========================  =====  ==========  ==========  ===========

The west and east pins stay in the band between the capture SRAMs and the
lower octave SRAM row. ``clk_core`` enters through the gap between the two
capture SRAMs on the south edge. The LEF gives every pin's exact shape.

4 Clocks
========

4.1 Clocks
----------

The clocks are given below.

============  ====================  ====================  ========================
Clock         Mode ``func``         Mode ``shift``        Pin
============  ====================  ====================  ========================
``clk_core``  8.695 ns (115 MHz)    40 ns (25 MHz)        south, x = 1,200.96 um
``clk_reg``   20 ns (50 MHz)        40 ns (25 MHz)        south, x = 20.16 um
============  ====================  ====================  ========================

The two clocks are asynchronous, and the block synchronizes every crossing
itself. The chip needs no timing between them.

4.2 Insertion delay
-------------------

The block's own tree starts at its clock pin, and the chip's shared tree
balances at that pin. The block's registers see the edge one insertion delay
later, and every port budget in section 5 counts from their mean arrival. The
chip must therefore clock the deframer, the timebase and the synthesizer at
the ``clk_core`` pin's arrival plus that mean, at each corner. The same holds
for the host bridge and ``clk_reg``.

The insertion delay from the rising edge at the clock pin is given below, on
the final layout of run signoff_fifth without OCV derate. The 2.7 ns cap
applies at the slow corner with the constraints' 5% OCV derate, to every
sink, SRAM clock pins included.

===========  ============================  =================  =============  ============
Corner       ``clk_core`` registers,       ``clk_core`` SRAM  Latest sink,   ``clk_reg``
             min / mean / max (ns)         pins (ns)          5% OCV (ns)    (ns)
===========  ============================  =================  =============  ============
slow         1.730 / 2.025 / 2.370         1.200 to 1.597     2.489          0.654 to 0.677
typical      1.086 / 1.289 / 1.547         0.765 to 1.041     1.624          0.422 to 0.436
fast         0.725 / 0.866 / 1.058         0.504 to 0.722     1.111          0.284 to 0.296
===========  ============================  =================  =============  ============

The latest sink at slow (2.489 ns) meets the 2.7 ns cap. The SRAM clock pins
are tapped early on purpose, so that they lead the flops around them. The
Liberty views carry the same tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin (``clk_core`` 1.178 to 2.370 ns at
slow).

The mean register arrival that the port budgets count from is given below, as
sign-off of run signoff_fifth measured it (midway between early and late
arrival, SRAMs left out).

===========  ==============  ==============  =======================================
Corner       ``clk_core``    ``clk_reg``     Spread over the port registers
===========  ==============  ==============  =======================================
slow         2.000 ns        0.649 ns        0.288 ns on ``clk_core`` (limit 0.5 ns)
typical      1.270 ns        0.417 ns        0.198 ns
fast         0.850 ns        0.281 ns        0.136 ns
===========  ==============  ==============  =======================================

5 Port timing
=============

5.1 Budgets
-----------

Each port is sampled or driven by a flop at the block edge. The budgets below
hold at every corner in mode ``func``. The outside share counts from the mean
register arrival of section 4.2, and the block keeps the period less the
outside share and 0.26 ns of setup uncertainty. Minimum input and output
delays are 0 ns.

======================================================  =========  ============  =======  ========
Interface                                               Direction  Clock         Outside  Inside
======================================================  =========  ============  =======  ========
``dfr_valid``, ``dfr_data``                             in         ``clk_core``  3.9 ns   4.53 ns
``dfr_ready``                                           out        ``clk_core``  4.3 ns   4.13 ns
``ref_phase``                                           in         ``clk_core``  3.5 ns   4.93 ns
``ref_slot``                                            out        ``clk_core``  4.3 ns   4.13 ns
``fw_valid``, ``fw_client``, ``fw_word``                out        ``clk_core``  4.3 ns   4.13 ns
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``    in         ``clk_reg``   8.0 ns   11.74 ns
``reg_ack``, ``reg_err``, ``reg_rdata``                 out        ``clk_reg``   8.0 ns   11.74 ns
======================================================  =========  ============  =======  ========

Loads of 20 fF and ``sg13g2_buf_2`` drivers are assumed at the ports. The
reset ports have no budget. They are asynchronous and reach only their
synchronizers, so the chip can drive them from any clock domain.

5.2 Reference slot turnaround
-----------------------------

``ref_slot`` is the block's slot counter, registered, and it names the client
of the current update slot. It changes at the slot edge k. The timebase
samples it at edge k + 1, with the 4.3 ns budget from the block pin to its
flops, and looks up that client's reference phase. It launches the phase at
edge k + 2, and the block samples ``ref_phase`` at edge k + 3 with the 3.5 ns
budget. The timebase thus has one whole cycle between its sample of
``ref_slot`` and its launch of ``ref_phase``. ``ref_slot`` reads 0 while the
core is in reset.

5.3 Measured port slack
-----------------------

The worst slack of each interface against its budget is given below, on the
final layout of run signoff_fifth with the constraints' 5% OCV derate.

================  ===============  ===============  ===============
Interface         Setup / hold     Setup / hold     Setup / hold
                  slow (ns)        typical (ns)     fast (ns)
================  ===============  ===============  ===============
``dfr_*`` in      2.975 / 0.621    3.531 / 0.377    3.857 / 0.249
``dfr_ready``     3.747 / 0.318    3.919 / 0.160    4.008 / 0.075
``ref_phase``     3.268 / 0.622    3.871 / 0.377    4.228 / 0.249
``ref_slot``      3.277 / 0.356    3.656 / 0.182    3.849 / 0.098
``fw_*``          2.883 / 0.726    3.410 / 0.399    3.693 / 0.226
``reg_*`` in      10.460 / 0.720   10.945 / 0.425   11.222 / 0.272
``reg_*`` out     11.081 / 0.439   11.333 / 0.252   11.475 / 0.153
================  ===============  ===============  ===============

Every port meets its budget at every corner. For a chip that times the
block at its pins, the same paths are given below as times after the
launching rising edge at the block's clock pin. For an input they are the
latest and earliest arrival at the pin that still meet setup and hold, and
for an output the latest and earliest change at the pin.

================  ==============================  ==============================
Interface         Slow, latest / earliest (ns)    Fast, latest / earliest (ns)
================  ==============================  ==============================
``dfr_*`` in      9.006 / 1.246                   8.668 / 0.538
``ref_phase``     8.899 / 1.245                   8.639 / 0.538
``dfr_ready``     2.519 / 2.235                   1.038 / 0.913
``ref_slot``      2.989 / 2.273                   1.197 / 0.935
``fw_*``          3.383 / 2.643                   1.353 / 1.063
``reg_*`` in      19.156 / -0.120                 19.525 / -0.014
``reg_*`` out     1.355 / 1.089                   0.568 / 0.460
================  ==============================  ==============================

A negative earliest arrival means the input may change that long before the
edge. The Liberty views give the same arcs per pin.

6 Resets
========

Both resets are active low and asynchronous. Assertion takes effect at once.
Release is synchronized inside the block by two flops of the domain's clock,
so a domain leaves reset at the second edge of its clock after its reset pin
rises. The rules for the chip's reset logic are given below, from the
interface specification.

=================================  ==========================================================
Rule                               Value
=================================  ==========================================================
Low time of ``rst_core_n``         At least 160 ns (18.4 ``clk_core`` cycles)
Low time of ``rst_reg_n``          At least 160 ns (8 ``clk_reg`` cycles)
Clocks during reset                Both running, because the register side needs three
                                   ``clk_reg`` edges to see the core reset
Order of release                   Either reset first. A register request that arrives
                                   while the core is in reset completes with ``reg_err``
Core out of reset                  Second ``clk_core`` edge after ``rst_core_n`` rises
``dfr_ready`` high                 First ``clk_core`` edge after that. A record with
                                   ``dfr_valid`` in that cycle is accepted
First register request             At least 4 ``clk_reg`` cycles after ``dfr_ready`` rises.
                                   Earlier requests may complete with ``reg_err``
Octave memory clear                512 ``clk_core`` cycles from the core's release, shown by
                                   ``STATUS.OCT_CLEARING``
=================================  ==========================================================

Shorter reset pulses are not allowed. ``rst_reg_n`` alone leaves the core's
state unchanged. In scan shift both resets must be held high (section 9).

7 Power
=======

7.1 Supply pins and feed points
-------------------------------

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole core. The block draws nothing on TopMetal2, which belongs to
the chip. The straps are given below, from the final layout of run
signoff_fifth.

=====  =======  =========  =========  ================================  ==================
Net    Straps   Width      Pitch      Centres (x)                       Length
=====  =======  =========  =========  ================================  ==================
VDD    31       6.0 um     75.0 um    67.58 to 2,317.58 um              y = 11.1 to 1,712.6 um
VSS    32       6.0 um     75.0 um    30.08 to 2,355.08 um              y = 10.7 to 1,713.0 um
=====  =======  =========  =========  ================================  ==================

The chip must join every TopMetal1 strap to a TopMetal2 strap of the same net
at least every 150 um along the strap, with TopVia2 at each crossing. The
block's drop analysis takes those crossings as ideal sources, 341 points on
VDD and 352 on VSS in 11 rows from y = 86.1 um to 1,586.1 um, 150 um apart.
A chip grid that feeds the straps less often is outside the analysis.

7.2 Static drop
---------------

The static drop limit is 3% of 1.2 V (36 mV) per rail, from the chip's supply
to the cells. The block's grid is designed for 2% (24 mV) below the feed
points, and the chip's mesh must keep its own drop up to the feed points
within the remaining 1% (12 mV). The drop that sign-off of run signoff_fifth
measured below the feed points is given below.

=====  ============  ====================  ==================================
Rail   Worst drop    Share of 1.2 V        Worst place (um)
=====  ============  ====================  ==================================
VDD    0.66 mV       0.055% (est.)         549.84, 1,021.11 (clock buffer)
VSS    0.57 mV       0.047% (est.)         1,248.72, 911.37 (clock buffer)
=====  ============  ====================  ==================================

The block thus takes 0.055% of the 3% budget, well inside its 2%. The figure is
an estimate for two reasons. The power behind it is the typical corner's
alone, from a zero-delay workload simulation without glitches. The SRAMs are
abstract views, so their current enters at their supply pins and their
internal grid is not part of the analysis. The 1% for the chip stays as
stated until the block is signed off.

7.3 Power
---------

The power of run signoff_fifth on the sign-off workload is given below, at
the typical corner with ``clk_core`` at 115 MHz and ``clk_reg`` at 50 MHz.

=================  ==============
Part               Power
=================  ==============
Clock network      15.3 mW (est.)
Sequential         35.2 mW (est.)
Combinational      19.6 mW (est.)
SRAMs              15.4 mW (est.)
Total              85.5 mW (est.)
=================  ==============

8 TopMetal2 above the block
===========================

The chip may route TopMetal2 over the whole block. Two TopMetal2 lines that
run side by side for more than 50 um must be at least 5 um apart where either
is wider than 5 um. The rule holds for every TopMetal2 line above the block,
the chip's supply straps and rings included, so a VDD strap and a VSS strap
laid next to each other over the block need that gap as well.

9 Test
======

9.1 Scan chains
---------------

Every flop of the block is scanned, and the SRAMs are not on the chains. Their
BIST ports are tied inactive inside the block. No chain crosses a clock, so no
lockup latch is needed. ``scan_in[n]`` and ``scan_out[n]`` are the ends of
chain n. The chains of the final layout of run signoff_fifth are given below.

=====  ============  ======  ==========================
Chain  Clock         Flops   Pins
=====  ============  ======  ==========================
0      ``clk_core``  1,298   ``scan_in[0]``, ``scan_out[0]``
1      ``clk_core``  1,298   ``scan_in[1]``, ``scan_out[1]``
2      ``clk_core``  1,298   ``scan_in[2]``, ``scan_out[2]``
3      ``clk_core``  1,298   ``scan_in[3]``, ``scan_out[3]``
4      ``clk_core``  1,298   ``scan_in[4]``, ``scan_out[4]``
5      ``clk_core``  1,298   ``scan_in[5]``, ``scan_out[5]``
6      ``clk_core``  1,295   ``scan_in[6]``, ``scan_out[6]``
7      ``clk_reg``   145     ``scan_in[7]``, ``scan_out[7]``
=====  ============  ======  ==========================

The chains hold 9,228 flops. A full load or unload takes 1,298 shift cycles,
that is 51.9 us at 25 MHz.

9.2 Shift and capture
---------------------

During shift, ``test_mode`` and ``scan_en`` are 1, both resets are held high,
and both clocks run at 25 MHz. ``test_mode`` bypasses the reset synchronizers
and opens every clock gate. The tester takes half of each 40 ns period on
either side of the block, that is 20 ns from its clock edge to ``scan_in`` and
20 ns from ``scan_out`` to its strobe. Capture cycles run at functional speed
with ``scan_en`` at 0 and are timed by mode ``func``, in which the scan ports
get half of the functional period (4.35 ns for chains 0 to 6, 10 ns for
chain 7). ``scan_en`` and ``test_mode`` change only between tester cycles and
must be settled one ``clk_core`` period (8.695 ns) before the next shift or
capture edge. Both are 0 in functional operation.

The scan timing that sign-off of run signoff_fifth measured is given below.

====================================  ============  ============  ============
Check                                 Slow          Typical       Fast
====================================  ============  ============  ============
Setup, mode ``shift``                 +7.423 ns     +7.915 ns     +8.200 ns
Hold, mode ``shift``                  +0.196 ns     +0.122 ns     +0.069 ns
``scan_out`` setup, mode ``shift``    +18.18 ns     +18.69 ns     +18.99 ns
====================================  ============  ============  ============

A shift simulation of the final netlist of run signoff_fifth passed through
all 8 chains.

10 Figures of run release_1_0
=============================

The figures below were measured on the final layout of run release_1_0
(commit 63f0c73) in the same way as those of sections 4, 5 and 9: OpenSTA on
the hand-off SPEF of each corner, with the kit's cell and SRAM Liberty, the
mode ``func`` constraints and, where stated, their 5% OCV derate. The mean
arrivals and power are sign-off's own.

Insertion delay from the rising edge at the clock pin, without derate, and
the latest sink with the 5% OCV derate:

===========  ============================  =================  =============  ============
Corner       ``clk_core`` registers,       ``clk_core`` SRAM  Latest sink,   ``clk_reg``
             min / mean / max (ns)         pins (ns)          5% OCV (ns)    (ns)
===========  ============================  =================  =============  ============
slow         1.748 / 2.074 / 2.762         1.093 to 1.540     2.900          0.648 to 0.676
typical      1.090 / 1.314 / 1.771         0.702 to 1.028     1.860          0.416 to 0.437
fast         0.718 / 0.879 / 1.227         0.477 to 0.723     1.288          0.280 to 0.297
===========  ============================  =================  =============  ============

The latest sink at slow misses the 2.7 ns cap, on the octave side of the
tree. Sign-off's mean register arrival, from which the port budgets count, was
2.049 ns on ``clk_core`` and 0.650 ns on ``clk_reg`` at slow, 1.294 and
0.417 ns at typical, and 0.864 and 0.281 ns at fast; the spread over the
port registers on ``clk_core`` was 0.561 ns at slow, over the 0.5 ns limit,
at ``u_octave.op_clear[5]``.

Worst slack of each interface against its budget, with the 5% OCV derate:

================  ===============  ===============  ===============
Interface         Setup / hold     Setup / hold     Setup / hold
                  slow (ns)        typical (ns)     fast (ns)
================  ===============  ===============  ===============
``dfr_*`` in      2.899 / 0.655    3.486 / 0.407    3.829 / 0.276
``dfr_ready``     3.123 / 0.858    3.536 / 0.489    3.759 / 0.293
``ref_phase``     3.371 / 0.663    3.928 / 0.411    4.257 / 0.278
``ref_slot``      2.980 / 0.568    3.450 / 0.296    3.701 / 0.153
``fw_*``          2.850 / 0.628    3.395 / 0.338    3.688 / 0.181
``reg_*`` in      10.473 / 0.735   10.949 / 0.433   11.222 / 0.277
``reg_*`` out     11.079 / 0.449   11.333 / 0.259   11.476 / 0.157
================  ===============  ===============  ===============

Every port met its budget at every corner. The scan chains held 1,303 flops
each on chains 0 to 5, 1,300 on chain 6 and 145 on chain 7 (``clk_reg``), and
the shift simulation of the final netlist passed through all 8. Sign-off
measured 86.85 mW at typical on its workload and a static drop of 0.052%
(0.62 mV) below the 341 VDD and 352 VSS feed points.

