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

The figures in this note come from run release_1_5, the release 1.5 run
at commit 03431bc, whose sign-off passed and whose own checks all passed.
Figures marked (est.) rest on the typical corner alone or on the SRAMs'
abstract views and are estimates.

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
in the final layout of run release_1_5 is given below, with positions in um
from the die's lower-left corner (y on the west and east edges, x on the south
edge). Buses run from bit 0 at the lower position.

=====  ==========================  =====  ==========  ==========  ===========
Edge   Ports, in order             Count  From (um)   To (um)     Pitch (um)
=====  ==========================  =====  ==========  ==========  ===========
west   ``dfr_valid``               1      227.64
west   ``dfr_data[0..63]``         64     233.52      607.74      5.88, 6.30
west   ``dfr_ready``               1      613.62
west   ``ref_phase[0..47]``        48     623.70      979.44      7.56, 7.98
west   ``ref_slot[0..3]``          4      987.00      1,009.68    7.56
east   ``fw_valid``                1      438.90
east   ``fw_client[0..3]``         4      448.56      478.80      10.08
east   ``fw_word[0..31]``          32     488.88      798.84      9.66, 10.08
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
the final layout of run release_1_5 without OCV derate, timed with OpenSTA
on the hand-off SPEF of each corner and the kit's cell and SRAM Liberty. The
2.7 ns cap applies at the slow corner with the constraints' 5% OCV derate,
to every sink, SRAM clock pins included.

===========  ============================  =================  =============  ============
Corner       ``clk_core`` registers,       ``clk_core`` SRAM  Latest sink,   ``clk_reg``
             min / mean / max (ns)         pins (ns)          5% OCV (ns)    (ns)
===========  ============================  =================  =============  ============
slow         1.630 / 1.945 / 2.198         1.138 to 1.313     2.307          0.642 to 0.667
typical      1.054 / 1.239 / 1.423         0.716 to 0.870     1.494          0.412 to 0.427
fast         0.707 / 0.837 / 0.969         0.486 to 0.611     1.017          0.276 to 0.289
===========  ============================  =================  =============  ============

The latest sink at slow with 5% OCV, a register of the octave channel, is
within the 2.7 ns cap. The SRAM clock pins are tapped early on purpose, so
that they lead the flops around them by 0.70 to 0.80 ns. At slow with 5% OCV
all 14 do, by 0.717 ns (octave SRAM 5) to 0.795 ns (capture SRAM 0, inside
the window by 5 ps), as the block's own insertion check, which sign-off does
not make, found. The worst clock slew is 0.192 ns at slow, within the tree's 0.5 ns
limit. Sign-off's own
clock figures (port skew, slew at register clock pins) pass. The Liberty
views carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
on each clock pin (``clk_core`` 0.956 to 2.033 ns at slow, rising edge).

The mean register arrival that the port budgets count from is given below, as
sign-off of run release_1_5 measured it (midway between early and late
arrival, SRAMs left out).

===========  ==============  ==============  =======================================
Corner       ``clk_core``    ``clk_reg``     Spread over the port registers
===========  ==============  ==============  =======================================
slow         1.919 ns        0.642 ns        0.258 ns on ``clk_core`` (limit 0.5 ns)
typical      1.218 ns        0.410 ns        0.179 ns
fast         0.820 ns        0.276 ns        0.125 ns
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
final layout of run release_1_5 with the constraints' 5% OCV derate.

================  ===============  ===============  ===============
Interface         Setup / hold     Setup / hold     Setup / hold
                  slow (ns)        typical (ns)     fast (ns)
================  ===============  ===============  ===============
``dfr_*`` in      3.067 / 0.612    3.595 / 0.370    3.912 / 0.239
``dfr_ready``     3.532 / 0.486    3.792 / 0.270    3.918 / 0.151
``ref_phase``     3.499 / 0.622    4.008 / 0.375    4.318 / 0.245
``ref_slot``      3.271 / 0.393    3.651 / 0.211    3.840 / 0.118
``fw_*``          2.742 / 0.507    3.317 / 0.272    3.622 / 0.147
``reg_*`` in      10.478 / 0.730   10.955 / 0.432   11.227 / 0.279
``reg_*`` out     11.087 / 0.456   11.337 / 0.261   11.475 / 0.156
================  ===============  ===============  ===============

Every port meets its budget at every corner. For a chip that times the
block at its pins, the same paths are given below as times after the
launching rising edge at the block's clock pin. For an input they are the
latest and earliest arrival at the pin that still meet setup and hold, and
for an output the latest and earliest change at the pin.

================  ==============================  ==============================
Interface         Slow, latest / earliest (ns)    Fast, latest / earliest (ns)
================  ==============================  ==============================
``dfr_*`` in      9.004 / 1.189                   8.691 / 0.522
``ref_phase``     9.036 / 1.178                   8.697 / 0.516
``dfr_ready``     2.639 / 2.336                   1.096 / 0.962
``ref_slot``      2.901 / 2.244                   1.174 / 0.930
``fw_*``          3.430 / 2.358                   1.392 / 0.959
``reg_*`` in      19.168 / -0.136                 19.525 / -0.026
``reg_*`` out     1.342 / 1.100                   0.563 / 0.459
================  ==============================  ==============================

A negative earliest arrival means the input may change that long before the
edge. The Liberty views give the arcs of run release_1_5 per pin.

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
release_1_5.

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
within the remaining 1% (12 mV). The drop that sign-off of run release_1_5
measured below the feed points is given below.

=====  ============  ====================  ==================================
Rail   Worst drop    Share of 1.2 V        Worst place (um)
=====  ============  ====================  ==================================
VDD    0.524 mV      0.044% (est.)         321.19, 755.72 (buffer)
VSS    0.589 mV      0.049% (est.)         1,206.96, 222.63 (clock buffer)
=====  ============  ====================  ==================================

The block thus takes 0.049% of the 3% budget, well inside its 2%. The figure
is an estimate for two reasons. The power behind it is the typical corner's
alone, from a zero-delay workload simulation without glitches. The SRAMs are
abstract views, so their current enters at their supply pins and their
internal grid is not part of the analysis.

7.3 Power
---------

The power of run release_1_5 on the sign-off workload is given below, at
the typical corner with ``clk_core`` at 115 MHz and ``clk_reg`` at 50 MHz.
The total and the clock network are sign-off's figures. The other parts sum
sign-off's power per instance by cell type (flops, SRAMs), and the
combinational part is the rest less the clock network.

=================  ===============
Part               Power
=================  ===============
Clock network      14.50 mW (est.)
Sequential         35.47 mW (est.)
Combinational      21.52 mW (est.)
SRAMs              15.33 mW (est.)
Total              86.82 mW (est.)
=================  ===============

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
chain n. The chains of the final layout of run release_1_5 are given below.

=====  ============  ======  ==========================
Chain  Clock         Flops   Pins
=====  ============  ======  ==========================
0      ``clk_core``  1,314   ``scan_in[0]``, ``scan_out[0]``
1      ``clk_core``  1,314   ``scan_in[1]``, ``scan_out[1]``
2      ``clk_core``  1,314   ``scan_in[2]``, ``scan_out[2]``
3      ``clk_core``  1,314   ``scan_in[3]``, ``scan_out[3]``
4      ``clk_core``  1,314   ``scan_in[4]``, ``scan_out[4]``
5      ``clk_core``  1,314   ``scan_in[5]``, ``scan_out[5]``
6      ``clk_core``  1,314   ``scan_in[6]``, ``scan_out[6]``
7      ``clk_reg``   145     ``scan_in[7]``, ``scan_out[7]``
=====  ============  ======  ==========================

The chains hold 9,343 flops. A full load or unload takes 1,314 shift cycles,
that is 52.6 us at 25 MHz.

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

The scan timing that sign-off of run release_1_5 measured is given below.

====================================  ============  ============  ============
Check                                 Slow          Typical       Fast
====================================  ============  ============  ============
Setup, mode ``shift``                 +7.464 ns     +7.935 ns     +8.208 ns
Hold, mode ``shift``                  +0.142 ns     +0.108 ns     +0.058 ns
``scan_out`` setup, mode ``shift``    +18.22 ns     +18.71 ns     +19.01 ns
====================================  ============  ============  ============

A shift simulation of the final netlist of run release_1_5 passed through
all 8 chains.
