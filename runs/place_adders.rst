Placement run: ripple carry chains
==================================

The first placement of the full RTL missed the 8.695 ns period by 4.87 ns on
``clk_core`` at global placement. The worst path ran from
``u_tie.reference_5`` to ``u_tie.tie_value[47]`` through about forty
``sg13g2_nand3_1`` and ``sg13g2_o21ai_1`` stages, a ripple carry chain of
12.9 ns.

.. code-block:: text

   u_tie.tie_value[47]$_SDFF_PP0_/D (sg13g2_sdfrbpq_2)    8.079   12.948   -4.869 (VIOLATED)

The cause was in the synthesis script. The Kogge-Stone map was given to the
coarse pass only, where it has no effect, so the fine pass mapped every
``$lcu`` with the default carry chain. The map now goes to the fine pass.

The same run showed a second, false failure of 6.5 ns: with ``test_mode``
released for the flow and given an input delay on ``clk_core``, its path to
the reset pins of ``clk_reg`` flops was timed as a crossing. The flow's own
constraints now bound ``scan_en`` and ``test_mode`` by one core period
without a hold check, like the resets.

The table compares the two runs at global placement and after setup repair.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
WNS, global placement  -4.87 ns     -1.64 ns
WNS, placed            not reached  -1.36 ns
TNS, placed            not reached  -1178.6 ns
=====================  ===========  ===========

The RTL changed between the two runs, so the figures are not an exact
like-for-like comparison. Hold was not judged, since the clocks are ideal.
