Placement run: octave channel and fence
=======================================

Global routing after the clock tree overflowed by 18,491 tracks over the lower
row of octave SRAMs, where 1,483 nets crossed the row through the gaps
between the macros. The octave engine did not fit the 140 um channel, so its
registers lay on both sides of the row.

The channel is now sized from the octave engine's own cells, 265,418 um2 at
55% density between the halos, which gives 235 um instead of 140 um. An
exclusive region fences every ``u_octave`` cell into it. Synthesis names the
mapped cells after their unit for this, since ABC's cells had lost the prefix.

Three faults then showed. Tie cells of the SRAM test inputs and buffers over
the SRAMs or in the columns between them could not be legalized
(``DPL-0036``), since the nearest rows outside the fence were far away. The
buffers that timing-driven placement keeps had joined no group and carried
1,465 of the octave engine's own nets out to the middle band. And the scan
chains were sorted along x before the band, so most hops ran across the die.
Cells whose neighbours all lie in the fence, or that sit in the hull of the
fence and its SRAMs, now join the fence's group, placement keeps none of its
trial buffers, and the chains go band by band.

.. code-block:: text

   octave channel 235.0 um for 13197 cells of 265418 um2
   cells adopted by fences: 2985
   PASS  octave fence             9036 of 9036 octave engine cells fenced into the channel

The table counts signal nets with pins both below and above the lower row.

==========================  =====================  ========  ===============
Figure                      140 um, no fence       Fence     Fence, fixed
==========================  =====================  ========  ===============
Nets across the lower row   1,483 (global route)   3,632     261
WNS, placed                 -0.05 ns               -0.07 ns  -0.19 ns
TNS, placed                 -0.10 ns               -0.13 ns  -1.5 ns
Cell area                   987,097 um2            991,689   1,009,040 um2
==========================  =====================  ========  ===============

The placed design of the last run is shown below, with the fenced channel
between the octave rows.

.. image:: place_octave_channel.png

The RTL changed between these runs. Global routing has not been run again on
the new floorplan, so its overflow is not yet known.
