.. ============================================================================
.. size_clients.rst : trial synthesis and the client count
.. ============================================================================

Trial synthesis and the client count
====================================

The full RTL was synthesized at 12, 13 and 16 clients with the flow's
synthesis script of commit 3f476b2 (slow corner, Kogge-Stone adders,
delay-driven ABC at 8.695 ns) to set ``CLIENTS`` to the value whose cell count
comes nearest the planned 31,000. The per-unit counts came from Yosys's
``stat`` before flattening::

    36947 8.36E+05 derby_dmap          (16 clients)
    35909 7.78E+05 derby_dmap          (13 clients)
    35052 7.57E+05 derby_dmap          (12 clients)

Diagnosis
---------

The octave engine (10,722 cells), the tone and the register port do not scale
with the client count, and the correlator changed little (8,382 to 8,135),
because its multipliers and saturating adders are shared. The per-client
banks are a smaller share of the block than the plan assumed, so no value
from 12 to 16 reaches 31,000.

Decision
--------

``CLIENTS`` is 12, the nearest. The testbench, the model and the
specification were moved to 12 clients in commit 9c71211, and every
testbench run passes there (update interval 12 cycles, frequency word 5
cycles after the slot).

=========  ===========  ===========  ===========
Clients    Cells        Area um2     From 31,000
=========  ===========  ===========  ===========
16         36,947       836,000      +19.2%
13         35,909       778,000      +15.8%
12         35,052       757,000      +13.1%
=========  ===========  ===========  ===========

The later synthesis script, which maps with buffering and sizing to meet the
placed timing, gives 46,210 cells at 12 clients (run place_abc_script).
