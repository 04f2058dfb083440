.. ============================================================================
.. specification.rst : block plan, floorplan, clocking and budgets
.. ============================================================================

====================================
Derby-DMAP block specification
====================================

1 Design
========

Derby-DMAP recovers the clocks of up to 16 SONET/SDH clients carried over OTN
by the bit-synchronous mapping procedure and measures their wander and jitter
transfer. The deframer delivers, for each client, the payload bytes written in
each OPU row. A time-shared DPLL updates one client per cycle of the 115 MHz
core clock and sends a 32-bit frequency word per update to the clock
synthesizer block. Every update also gives a time interval error (TIE)
sample, which feeds a lock-in correlator for jitter transfer, an octave engine
for TDEV and MTIE, and a capture memory that the host can read. A 50 MHz
register port configures the block and reads its results.

The block is one flat level, ``derby_dmap``, built from the IHP SG13G2
standard cells and eight kit SRAMs. It is the only instance in its chip. The
ports, formats and register map are given in the Derby-DMAP interface
specification, which this document does not repeat.

2 Units
=======

The units and their main state are listed below. Each unit is one RTL module,
and SRAMs, clock gates and synchronizers are used through wrappers.

=================  ======================  ===================================================
Unit               Module                  Main state
=================  ======================  ===================================================
Ingress            ``dmap_ingress``        16 x 48-bit W counters
DPLL               ``dmap_dpll``           16 x 96-bit contexts (phase, integrator)
TIE                ``dmap_tie``            16 x 48-bit TIE origins
Tone               ``dmap_tone``           32-bit tone phase, quarter-wave table
Correlator         ``dmap_correlator``     16 x 2 x 48-bit I and Q accumulators
Octave engine      ``dmap_octave``         six 512x32 two-port SRAMs, frame counter
Capture            ``dmap_capture``        two 512x64 single-port SRAMs
Register bridge    ``dmap_reg_bridge``     request and response holding registers
Register file      ``dmap_reg_file``       configuration, status, snapshot
=================  ======================  ===================================================

Data flows from the deframer and timebase inputs on the west edge, through the
W counters and the DPLL contexts, to the frequency word outputs on the east
edge. TIE samples leave the DPLL towards the correlator and the two memory
units.

3 DPLL pipeline
===============

The DPLL pipeline is fixed so that the frequency word leaves 5 cycles after
the slot edge, three cycles inside the 8-cycle budget of the synthesizer's
loop. Edge k is the slot edge of client c.

======  ==================================================================
Edge    Registered at this edge
======  ==================================================================
k       Slot counter (``ref_slot``) and the one-hot client select
k + 1   Context and W of client c after the 16-way multiplexers, and the
        bytes of a record for c in the input register (bypass)
k + 2   Phase error e
k + 3   Proportional term and saturated integrator candidate
k + 4   Frequency word, clamped, and the integrator hold decision
k + 5   Frequency word output register, new phase and integrator written back
======  ==================================================================

The next read of client c is at edge k + ``CLIENTS``, at least 12 edges
later, so the write-back needs no bypass. The reference phase and the tone
phase are sampled at edge k + 3 for every client, so the delay from sample to
correlator is the same for all clients and jitter-transfer phase needs no
calibration.

Behind the DPLL, TIE forms base less reference less origin at edge k + 5 and
the TIE sample at k + 6, so that k + 6 adds only the step. The scaled samples
are registered at k + 7. The correlator registers sample, sine, cosine and
window flag at k + 8, the products and the accumulator read at k + 9 (where
the host reads I and Q), the sums at k + 10 and the saturated write-back word
at k + 11; the bank is written at k + 12, before the next read of the client
at k + 9 + ``CLIENTS``.

4 Memories
==========

The memories are kit macros, listed below with the figures that set the
pipeline around them (slow corner, 1.08 V, 125 C, from the kit's Liberty).

==================  ===================================  ====  ===============  ==================
Use                 Macro                                Qty   Clock to output  Hold of addr, data
==================  ===================================  ====  ===============  ==================
Octave memory       ``RM_IHPSG13_2P_512x32_c2_bm_bist``  6     6.6 to 6.9 ns    0.85 to 1.03 ns
Capture memory      ``RM_IHPSG13_1P_512x64_c2_bm_bist``  2     6.6 to 6.9 ns    0.85 to 1.03 ns
==================  ===================================  ====  ===============  ==================

Read data is registered in the wrapper at the macro pins, with no logic ahead
of the flop. With 8.695 ns of period this leaves about 1.1 ns for the read
path at the slow corner, which is why all 14 SRAM clock pins (``A_CLK`` and
``B_CLK`` on each two-port macro, ``A_CLK`` on each single-port macro) are
clocked 0.7 to 0.8 ns ahead of the flops around them. That lead also covers
the macros' address and data hold times of up to 1.03 ns against a flop clock
to output of about 0.45 ns. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST
inputs are tied inactive.

5 Size
======

``CLIENTS`` sets the number of clients and the update interval, which are
equal. The requirements plan 16 clients and about 31,000 instances, and accept
12 to 16 once trial synthesis gives the area. ``CLIENTS`` is therefore set to
the value whose synthesized cell count comes nearest 31,000. The trial
synthesis used the flow's own script (slow corner, Kogge-Stone adders,
delay-driven mapping at 8.695 ns) on the full RTL, with the count per unit
given below.

==================  ===========  ===========  ===========
Unit                12 clients   13 clients   16 clients
==================  ===========  ===========  ===========
DPLL                7,145        7,536        8,192
Correlator          8,135        8,241        8,382
Octave engine       10,722       10,780       10,710
TIE                 3,316        3,511        3,569
Ingress             1,386        1,474        1,705
Tone                1,322        1,312        1,323
Register file       1,247        1,271        1,281
Register bridge     556          556          556
Capture             964          964          964
Top and resets      259          264          265
Total               35,052       35,909       36,947
==================  ===========  ===========  ===========

The octave engine, tone, capture and register port do not scale with the
client count, and the per-client banks are a smaller share than planned, so
even 12 clients stay above 31,000. ``CLIENTS`` is 12, the nearest. The
octave memory keeps its 512 entries, of which 384 are used.

The flow's final synthesis script maps for delay with buffering and sizing,
and keeps every RTL register under its own name. It gives 46,492 cells at 12
clients for the frozen RTL (sign-off run signoff_third), under the sign-off
ceiling of 62,000 cells. The final layout of that run has 53,506 cells on a
core of 2,381.28 by 1,701.00 um (4.05 mm2) in a die of 2,401.44 by
1,723.68 um (4.14 mm2), from 54.06% utilization at the floorplan on a 1.4:1
core. The first full layout (signoff_first), before synthesis kept every
register, had a core of 2,376.00 by 1,697.22 um.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks and their periods in each mode are given below.

============  ====================  ====================  ===========================
Clock         Mode ``func``         Mode ``shift``        Domain
============  ====================  ====================  ===========================
``clk_core``  8.695 ns (115 MHz)    40 ns (25 MHz)        All but the bridge front
``clk_reg``   20 ns (50 MHz)        40 ns (25 MHz)        Register bridge front
============  ====================  ====================  ===========================

The clocks are asynchronous. Each crossing is bounded by a maximum delay of
one ``clk_core`` period, ignoring clock latency, and its hold check is
removed. There is no generated or divided clock.

6.2 Crossings
-------------

The only crossings are listed below.

===================================  ============  ============  =========================
Crossing                             From          To            Scheme
===================================  ============  ============  =========================
Request level                        ``clk_reg``   ``clk_core``  two-flop synchronizer
Request address, data, write flag    ``clk_reg``   ``clk_core``  held, qualified by request
Acknowledge level                    ``clk_core``  ``clk_reg``   two-flop synchronizer
Read data and error                  ``clk_core``  ``clk_reg``   held, qualified by ack
Core out-of-reset status             ``clk_core``  ``clk_reg``   two-flop synchronizer
Resets                               ports         each domain   reset synchronizer
===================================  ============  ============  =========================

6.3 Modes
---------

Mode ``func`` is the main mode. Mode ``shift`` holds ``test_mode`` and
``scan_en`` at 1 and both reset ports inactive by case analysis, and times the
scan chains at 25 MHz. Capture cycles of a scan test run at functional speed
and are timed by ``func``. The reset crossings are listed for ``func`` only,
because ``test_mode`` bypasses the reset synchronizers.

7 Timing budgets
================

The targets hold at the slow corner (1.08 V, 125 C) with 5% OCV on cells and
nets, and hold also at the fast corner. Setup uncertainty is 0.26 ns and hold
uncertainty 0.05 ns. Port budgets count from the mean clock arrival at the
registers. The budget left inside the block is the period less the outside
delay and the setup uncertainty.

=====================  ===========  ==========  ====================
Path                   Outside      Period      Inside the block
=====================  ===========  ==========  ====================
``dfr_*`` inputs       3.9 ns       8.695 ns    4.53 ns
``ref_phase`` input    3.5 ns       8.695 ns    4.93 ns
``fw_*`` outputs       4.3 ns       8.695 ns    4.13 ns
``ref_slot`` output    4.3 ns       8.695 ns    4.13 ns
``reg_*`` in and out   8.0 ns       20 ns       11.74 ns
SRAM read              6.9 ns       8.695 ns    1.1 ns plus the lead
Crossings                           8.695 ns    8.695 ns
=====================  ===========  ==========  ====================

``ref_slot`` is the block's own output, timed like the frequency words, and
the integration notes give the timebase its two-cycle turnaround.

Maximum transition is 1.2 ns on core nets and 0.5 ns on clock nets. The clock
tree's insertion delay is at most 2.7 ns at the slow corner to every sink,
SRAM clock pins included, so the tree balances with the deframer and the
synthesizer on the chip's shared tree.

8 Floorplan
===========

8.1 Outline
-----------

The core is sized from the first scan-inserted netlist for 54% utilization
(standard cells plus macros over core area) on a rectangle 1.4 times as wide as
it is tall. The eight macros take 1,204,106 um2. With A_cells the standard
cell area of the scan netlist, the core area is
(1,204,106 + A_cells) / 0.54, its height the square root of that over 1.4, and
its width 1.4 times the height. The outline is fixed at RTL freeze: a core of
4961 sites by 450 rows (2381.28 x 1701.00 um) in a die of 2401.44 x
1723.68 um (4,139,320 um2). Later netlists keep it, so their utilization
follows their area.

8.2 Regions
-----------

Data flows from west to east through the middle of the die. The macros line
the north and south edges with their pin edges facing the logic.

==========================  ===========================================================
Region                      Contents
==========================  ===========================================================
North edge                  Octave SRAMs 0 to 2 in a row, R0, pins facing south
Octave channel, 235 um      Octave engine, fenced, with the SRAM read and write registers
Below the channel           Octave SRAMs 3 to 5 in a row, MX, pins facing north, each
                            under its partner in the top row
Middle band                 Ingress and TIE input registers at the west edge, context
                            and W banks with the DPLL datapath in the centre, frequency
                            word registers at the east edge, correlator and I and Q
                            banks south of the DPLL
South edge                  Capture SRAMs 0 and 1, MX, pins facing north, with a gap on
                            the centre line for the ``clk_core`` entry
South-west corner           Register bridge and ``clk_reg`` logic by the register pins
==========================  ===========================================================

A row of three octave SRAMs needs 3 x 685.49 um plus two 40 um channels, that
is 2,137 um, so the core must be at least that wide. The octave channel is
sized from the octave engine's own cell area (265,418 um2 after scan) for 55%
density between 15 um halos, which gives 235 um, and every octave cell is
fenced into it. A 140 um channel, as first planned, let the placer spread the
engine over both sides of the lower SRAM row, and global routing overflowed
18,491 tracks there. Each input slot word and
its statistics word sit in stacked macros, so one octave update moves data
only across the channel.

8.3 Pins
--------

The deframer link, the reference phase and ``ref_slot`` are on the west
edge, the frequency words on the east edge, and the register port, clocks,
resets and test ports on the south edge. ``ref_slot`` sits beside
``ref_phase``, because the timebase that reads it drives the reference phase. ``clk_core`` enters at the centre of
the south edge, between the capture SRAMs.

9 Power grid
============

The grid has Metal1 rails, Metal5 straps and TopMetal1 straps. The TopMetal1
straps are the block's supply pins, and nothing is drawn on TopMetal2, which
belongs to the chip. Metal5 straps cross each SRAM's Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. The chip is assumed to join the TopMetal1
straps with TopMetal2 straps of each net every 150 um, and those crossings are
the feed points for the block's drop analysis. The static drop limit is 3% of
1.2 V per rail. The chip's own mesh adds its drop above the feed points, so
the block's grid is designed for 2% (24 mV) and the chip is given the
remaining 1% in the integration notes.

10 Clock tree
=============

The ``clk_core`` tree starts at the pin at the centre of the south edge. It is
built only from ``sg13g2_buf_4``, ``_8`` and ``_16``, ``sg13g2_inv_4``, ``_8``
and ``_16``, and the kit's clock gate ``sg13g2_slgcp_1``. The 14 SRAM clock
pins are tapped from a higher level of the tree so that they lead their flops
by 0.7 to 0.8 ns. The leaf fanout is at most 8, as the Liberty files set.
Leaves are built to about 0.2 ns of slew at the slow corner, so register
clock pins stay under 150 ps at the typical corner, and a clock gate drives a
buffer rather than its flops. One clock gate serves each register group (each
client's context, W, TIE origin and I and Q bank, and the configuration
registers), and its test enable is driven by ``scan_en`` or ``test_mode``.

The octave SRAMs block Metal1 to Metal4, so a clock wire can pass the south
octave row only through the 40 um gaps between its macros or round the row's
ends. The tree is therefore built as two trees joined by one planned
crossing:

=========================  ===================================================
Part                       Contents
=========================  ===================================================
Main tree                  Every ``clk_core`` sink below the south octave row:
                           registers, clock gates and the two capture SRAMs
Crossing                   ``octave_clock_entry``, a ``sg13g2_buf_16`` below
                           the south row's gap nearest the channel sinks'
                           centre, driving ``octave_clock_cross`` through that
                           gap to ``octave_clock_repeat``, a second
                           ``sg13g2_buf_16`` in the channel, both outside the
                           15 um halos
Channel tree               Every ``clk_core`` sink in the octave fence, fed by
                           the repeater's net ``octave_clock`` or, for a late
                           clock gate, by the gate trunk, and the six octave
                           SRAMs, tapped from channel nets only
Gate trunk                 ``octave_gate_trunk``, a ``sg13g2_buf_16`` beside
                           the repeater on ``octave_clock_cross``, and a
                           ``sg13g2_buf_8`` at the centre of each group of up
                           to 8 channel clock gates that no channel net can
                           bring early enough
=========================  ===================================================

A channel clock gate whose registers end 0.05 ns or more after the channel's
ungated registers may be fed from another channel net or the gate trunk,
within 600 um and with a free load, where that brings its registers at least
0.02 ns nearer the ungated ones without making them early by more than they
were late. Only nets reached through clock buffers may feed a gate, so that
no gate comes to stand behind another, and a channel buffer left without
loads is taken out. The two trees are then brought to one median register
arrival. Where the channel is the later, ``sg13g2_buf_16`` stages beside the
root buffer delay the main tree, as long as its latest register stays ahead
of the channel's; where it is the earlier, the crossing is fed from a later
main level. No other clock net may have
pins on both sides of the south octave row, and the clock tree stage stops
where one does. The latest ``clk_core`` sink, the clock slew and the 14 SRAM
leads are judged at the clock tree stage and at global route on targets
tightened by the shift to extraction that the run records show, and again
on the extracted layout against the limits above.

11 Scan
=======

All flops are scanned. Chains 0 to 6 hold ``clk_core`` flops and chain 7 the
``clk_reg`` flops, so no chain crosses a clock and no lockup latch is needed.
No chain ends on a synchronizer's first stage. SRAMs are not on the chains.
