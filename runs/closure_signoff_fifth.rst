Closure of the misses of signoff_fifth
======================================

Run signoff_fifth (commit 042f511) left setup at -0.618 ns on three octave
term-count endpoints, four transition pins up to 1.215 ns, one clock pin at
0.519 ns of slew and three SRAM clock leads outside 0.7 to 0.8 ns. Each was
traced on that run's databases. The fixes went into commit a9a0612, which a
trial run in a scratch clone (closure_trial) and then run release_1_0 built
as far as the ECO. No sign-off has judged them yet (runs/release_1_0.rst).

1 Setup in the octave term counters
-----------------------------------

The worst path ran from ``u_octave.u_terms.selected_count[16]`` to
``next_value[29]``. The saturating increment, fed by the all-ones detect of
the same count, was mapped as a chain of about 30 cells, and the cells stood
where their count bits' flops stood, across 600 um of the octave channel
(x 751 to 1369 um). The table below lists the path's drivers on the layout
of signoff_fifth, with the global-route guide length, the routed length and
the load and stage delay before (estimate at global route) and after
extraction of the routed database before the ECO.

==================================  =========  ==========  ========  =========  ===========  ===========  ============  ============  =======
Driver                              Cell       x, y (um)   Guide um  Routed um  Load est fF  Load ext fF  Stage est ps  Stage ext ps  Loss ps
==================================  =========  ==========  ========  =========  ===========  ===========  ============  ============  =======
u_terms.selected_count[16]$_DFF_P_  sdfrbpq_2  760, 1387   -         -          61           79           529           560           +31
rebuffer35236                       buf_16     997, 1395   540       518        99           137          221           254           +33
_6366_                              nand4_1    1365, 1391  202       204        45           62           296           394           +98
wire29444                           buf_8      1164, 1376  274       261        51           69           255           297           +42
_6367_                              inv_2      933, 1406   108       70         23           28           104           133           +29
_6368_                              nand3b_1   959, 1399   14        8          4            4            92            100           +8
_6378_                              or4_2      960, 1391   281       254        50           69           278           321           +43
_6379_                              nand3_1    752, 1384   14        14         4            5            174           203           +29
_6380_                              buf_2      751, 1395   86        54         26           28           205           217           +12
_6381_                              nor2_2     763, 1365   641       523        97           125          533           658           +125
_6382_                              and2_2     1174, 1372  29        12         5            6            410           449           +39
_6383_                              buf_2      1165, 1365  180       161        38           48           211           239           +28
_6386_                              nand3_1    1298, 1380  36        15         7            6            185           192           +7
_6387_                              buf_2      1295, 1421  137       114        37           42           242           253           +11
_6388_                              inv_2      1253, 1429  223       206        43           60           176           229           +53
_6389_                              nand3_1    1045, 1429  22        15         8            9            215           241           +26
_6390_                              inv_2      1047, 1444  79        51         19           22           130           150           +20
_6391_                              nand3_1    1051, 1436  50        29         9            11           190           215           +25
_6392_                              buf_4      1047, 1448  338       264        70           86           260           291           +31
_6393_                              inv_2      954, 1459   101       59         25           28           131           151           +19
_6404_                              nand3_1    960, 1421   22        16         6            7            160           179           +19
_6405_                              buf_4      937, 1391   641       589        122          157          262           296           +34
_6406_                              inv_2      1368, 1391  29        13         10           9            144           163           +19
_6407_                              nand3_1    1368, 1387  14        3          4            3            130           121           -9
_6408_                              buf_2      1365, 1384  94        74         29           34           206           211           +5
_6409_                              inv_2      1345, 1436  281       245        48           67           177           227           +50
_6410_                              nand4_1    1127, 1387  43        22         13           14           324           370           +46
_6411_                              inv_2      1112, 1391  65        38         16           17           143           154           +11
_6412_                              nand4_1    1083, 1384  14        8          4            4            171           175           +4
_6413_                              buf_2      1083, 1391  58        22         20           19           206           205           -1
_6414_                              nor2_2     1070, 1384  166       151        34           48           234           294           +60
_6415_                              and3_2     956, 1380   14        8          6            6            305           345           +40
_6416_                              o21ai_1    954, 1380   14        9          8            8            132           136           +4
_6418_                              nor2b_2    959, 1376   562       537        96           123          555           697           +142
==================================  =========  ==========  ========  =========  ===========  ===========  ============  ============  =======

The nets lost 1.14 ns of data-path delay between the global-route estimate
(-0.22 ns) and extraction (-1.37 ns). Routed wire followed its guides: the 33
nets were 5,371 um long in the global route and 4,567 um routed, no net was
longer routed than guided by more than 1%, and the long nets stayed on Metal4
and Metal5. Extracted resistance was at or below the estimate. The loss came
from capacitance per micron, 0.237 fF/um extracted against 0.168 fF/um
estimated at the slow corner, of which 59% was coupling, and six gates of
strength 1 or 2 on 166 to 641 um of wire turned the extra load into 0.53 ns
of it. Part of the per-micron gap was the layer table itself (section 3).

Sizing cannot shorten a structure of this depth spread over the channel, and
the channel cannot hold the term bank any tighter: the 1,024 counter flops
and their two 32-to-1 selections fill about 700 um of the 235 um high
channel at the fence's density, so a region of their own inside the fence
would not have shortened the wires. The RTL now splits the add at bit 16
(commit a9a0612):

=================  ==========================================  ==========================================
Stage              Before                                      After
=================  ==========================================  ==========================================
select             one-hot level registered                    unchanged
read               selected count registered                   unchanged
add                32-bit saturating increment, all-ones       low 16 bits incremented, carry, high half
                   detect on the carry-in                      and its all-ones flag registered
high add           none                                        high half plus carry, all ones on
                                                               saturation, zero on clear
=================  ==========================================  ==========================================

The cost is one cycle from a term increment to the counter's write, four
stages instead of three between reading a level's count and writing it back.
Increments come at most once a frame and the level is held for the frame, so
no two increments of one level overlap. Host reads of ``OCT_TERMS`` see a
count one cycle later than before, which the register port's own latency
hides. The combinational equivalence of the new add with the old one was
proved with a Yosys SAT miter, and the sign-off function group (bench,
mutants, coverage) passed on the new RTL. Synthesized alone, the worst path
into ``next_value`` is 2.17 ns without wires against 2.43 ns before, and the
gain after placement comes from the shorter chain over the channel: at
detailed placement of the trial run the worst slack was +0.64 ns against
+0.02 ns in signoff_third, and no term counter was among the worst endpoints.

2 Final report against sign-off
-------------------------------

The flow's final report read -0.796 ns on the worst endpoint of signoff_fifth
where sign-off read -0.618 ns. The parasitics (byte-identical SPEF apart from
the date line), the corners loaded, the constraints, derates, uncertainty and
CRPR were changed one at a time without effect. The difference is the
standard-cell Liberty: the flow reads the kit's release, sign-off the
platform's copy, and the kit's release has other pin capacitance ranges (392
of 412 ranges with min different from max) and other delay tables in 81
cells.

============================================================  ==========
Final report variant, signoff_fifth                           Slack
============================================================  ==========
as finish.tcl ran it (kit cells, func.sdc and flow.sdc)       -0.7961 ns
one corner only                                               -0.7961 ns
func.sdc only                                                 -0.7961 ns
sign-off's SPEF                                               -0.7961 ns
platform cells                                                -0.6175 ns
sign-off                                                      -0.6175 ns
============================================================  ==========

The stages keep timing the kit's cells, which read later than sign-off on
late paths and earlier on early ones, so the repairs carry that difference as
margin. The final report is now made in a session of its own with the
platform's cells, parasitics read ahead of the constraints and func.sdc
alone. On signoff_fifth it reads -0.6175 ns, and all 23,770 endpoints agree
with sign-off within 1.6 ps.

3 Layer RC
----------

The table fitted on run rc_fit_first divided each layer's extracted
capacitance by the guide-box length, while the global-route estimate uses
segments from gcell centre to gcell centre and a stub from each pin to its
gcell centre. With that table the estimate on signoff_third was low in total
by 19.5% on Metal3, 13.0% on Metal4 and 7.2% on Metal5. The fit now takes the
estimate's own lengths, and the table fitted on signoff_third is in use from
commit a9a0612. runs/rc_fit.rst gives its errors on the run that used it.

4 Transition
------------

The four pins over 1.2 ns in signoff_fifth were on clock-gate enables in
``u_tie``. The worst was the enable of ``u_tie.g_origin[6].u_origin_gate``
(1.215 ns), whose driver, a single-strength ``sg13g2_o21ai_1``
(``u_tie._4863_``), drove 0.080 pF over 274 um from the enable logic to the
clock gate, which stands among the flops that it gates. The ECO's design
repair had judged the routed net by its estimate and left it at 1.22 ns. The ECO now buffers every
driver whose extracted slew comes within 10% of the limit, with a
``sg13g2_buf_8`` beside the driver, as it already did for weak drivers on
failing paths.

5 Clock tree
------------

The repeater fed by a ``sg13g2_buf_8`` over about 700 um reached 0.519 ns.
Feeds over 400 um now use ``sg13g2_buf_16`` alone, and the repeaters of feeds
over 800 um are ``sg13g2_buf_16``. Every SRAM clock lead is measured again
after the stage's repair, and a lead outside 0.7 to 0.8 ns starts a new
search over all of its branches. A non-default rule with double spacing on
the clock nets above the leaves was tried in run release_1_0 and taken out
again (runs/release_1_0.rst).
