Placement run: scan chains and tie cells
========================================

The floorplan check failed chain 3 on the first stitched database.

.. code-block:: text

   FAIL  scan chain 3             1410 flops on clk_core, from scan_in[3], 2 on another clock

The stitcher keeps a flop next to the flop that its output alone feeds, so
that no chain ends on a synchronizer's first stage. ``u_bridge.core_running``
(``clk_core``) feeds only ``u_bridge.u_running_sync.stage1`` (``clk_reg``),
so the whole synchronizer joined a ``clk_core`` chain. The placed timing
showed the same fault as a 0.95 ns setup miss from
``u_running_sync.q`` to the ``SCD`` pin of a ``clk_core`` flop. Flops are now
kept together only on the same clock, and every chain passes.

The same run counted 5,981 tie cells, a sixth of all instances. Every flop
without a reset takes a ``sg13g2_tiehi`` on ``RESET_B``, and every idle SRAM
test input a ``sg13g2_tielo``. After global placement each tie cell now
drives up to eight pins within a 25 um square.

======================  ======  =====
Figure                  Before  After
======================  ======  =====
Flops on another clock  2       0
Tie cells               5,981   1,853
======================  ======  =====

Tie fanout was not judged against the sign-off limit of 8 beyond the flow's
own grouping.
