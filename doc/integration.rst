.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

==================================
Derby-DMAP integration notes
==================================

1 Block
=======

Derby-DMAP is delivered as a hard block, ``derby_dmap``, with its GDS, LEF,
Liberty timing views at the slow, typical and fast corners, gate-level
netlist, SPEF and SDC. It is the only instance in the chip. This note gives
what the chip must provide around it. Ports and registers are given in the
Derby-DMAP interface specification.

2 Neighbours
============

The block's neighbours and what each must do are given below.

=====================  ==========  ==============================================================
Neighbour              Edge        Requirement
=====================  ==========  ==============================================================
Deframer               west        Drives ``dfr_valid`` and ``dfr_data`` from flops on
                                   ``clk_core``, with at most 3.9 ns from the clock edge to the
                                   block pin. ``dfr_ready`` is low only while the block's core is
                                   in reset.
Timebase               west        Drives the reference phase of the client named by ``ref_slot``
                                   on ``ref_phase`` two cycles after ``ref_slot`` names it, with
                                   at most 3.5 ns from the clock edge to the block pin.
                                   The timebase has 4.3 ns from the block's ``ref_slot`` pin to
                                   its flops.
Clock synthesizer      east        Samples ``fw_valid``, ``fw_client`` and ``fw_word`` with
                                   4.3 ns from the block pin to its flops. There is no
                                   back-pressure.
Host bridge            south       Request and acknowledge on ``clk_reg`` with 8 ns outside the
                                   block in each direction.
=====================  ==========  ==============================================================

3 Clocks and resets
===================

``clk_core`` (115 MHz) enters at the centre of the south edge, and the block's
tree adds at most 2.7 ns of insertion delay at the slow corner, so it can be
balanced with the deframer and the synthesizer on the chip's shared tree.
``clk_reg`` (50 MHz) is asynchronous to it. Both resets are asynchronous,
active low, and must be held low for at least 160 ns. In scan shift both
clocks run at 25 MHz, ``test_mode`` and ``scan_en`` are 1 and both resets are
held inactive.

4 Power
=======

The block's supply pins are its TopMetal1 straps for ``VDD`` and ``VSS``. The
block draws nothing on TopMetal2. The chip must join the TopMetal1 straps with
TopMetal2 straps of the same net at least every 150 um along each strap,
because the block's drop analysis takes those crossings as its feed points.
The static drop limit of 3% of 1.2 V is shared: the block's grid is designed
for 2% below the feed points, and the chip's mesh must keep its own drop up to
the feed points within the remaining 1% (12 mV). On TopMetal2, lines wider
than 5 um that run side by side for more than 50 um must be 5 um apart.

5 Test
======

Scan has eight chains. Chains 0 to 6 are clocked by ``clk_core`` and chain 7
by ``clk_reg``. ``scan_in[n]`` and ``scan_out[n]`` are chain n. The SRAMs
are not on the chains, and their BIST ports are tied inactive inside the
block.
