Placement run: ABC mapping script
=================================

With Kogge-Stone carry trees the placed design still missed by 1.36 ns. The
worst paths were the correlator's saturating accumulation, from
``u_correlator.product_i`` to ``u_correlator.g_bank[*].client_i``, about
thirty gate stages deep. ABC's default script maps with ``&nf`` and recovers
area once its own estimate, which has no wires, meets the delay target.
Targets of 4.5 and 6 ns gave the same netlist.

Setup repair did not close the gap. It strung 43 ``rebuffer`` buffers in
series on the worst path (4.9 ns). Repair without buffering gave -1.44 ns,
and removing the ``rebuffer`` cells before a second repair gave -1.42 ns, so
neither was kept.

The fix was a delay-oriented ABC script with the standard-cell mapper,
buffering and sizing: ``strash; dc2; dch -f; map -B 0.9; topo; stime -c;
buffer -c; upsize -c; dnsize -c``. A variant with ``&fraig -x`` and ``scorr``
in front took 9 minutes and gave 11% more area. One without ``dc2`` took
34 s and gave 19% more area.

The table compares the three scripts on the same RTL, from synthesis to the
placed design after setup repair.

===================  ===========  =================  ============
Figure               ``&nf``      ``fraig`` + map    ``dc2`` + map
===================  ===========  =================  ============
Synthesis time       19 s         541 s              25 s
Cells (synthesis)    36,947       50,233             46,221
Cell area, scan      0.97 mm2     1.07 mm2           0.95 mm2
WNS, global place    -1.64 ns     -0.45 ns           -0.58 ns
WNS, placed          -1.36 ns     -0.11 ns           -0.09 ns
TNS, placed          -1178.6 ns   -0.52 ns           -0.22 ns
===================  ===========  =================  ============

The ``dc2`` script was kept. Its extra cells are mostly ABC's buffers and
inverters, which placement resizes or removes.
