Run release_1_0_b: hold cells, the register-file read path and the stage margins
================================================================================

Derby-DMAP runs clk_core at 115 MHz (8.695 ns) and holds 8 SRAMs, six
two-port octave SRAMs in two rows with the octave channel between them and
two single-port capture SRAMs. The databases of run release_1_0_b, the
release 1.0 run, were timed again to find out which paths carry the hold
cells of the final layout, why ``u_reg_file.access_rdata[16]`` read -0.90 ns
at global route, and what the clock-tree stage's margin of the stage margin
table is made of. The run's databases and reports were only read. No flow
script was changed.

1 Timing views
--------------

Every view reads the stage database with the kit's Liberty at the slow and
fast corners, the layer RC table and the constraints as the stages read them
(func and flow, clock tree built). The layer RC table and the constraints are
those of the run's commit 1ece698. The views are listed below with their
agreement with the run's own endpoint reports.

==============  ==============  ===============================  ===========  =======================================
View            Database        Parasitics                       Liberty,     Against the run's report
                                                                 constraints
==============  ==============  ===============================  ===========  =======================================
cts             cts.odb         placement estimate               kit, flow    endpoints_cts.txt, 19,067 of 33,207
                                                                              exact, the rest within 33 ps
groute          groute.odb      routed globally again, global-   kit, flow    endpoints_groute.txt, mean -0.068 ns,
                                route estimate                                sigma 0.208 ns (SCE left out)
route           route.odb       extracted as the ECO extracts    kit, flow    worst setup -0.62 ns, as ECO round 1
final estimate  final.odb       placement estimate               kit, flow    none
final           final.odb       the views' slow and fast SPEF    kit, flow    none
report          final.odb       the views' slow and fast SPEF    platform,    endpoints_extracted.txt, all 23,841
                                                                 func         exact
==============  ==============  ===============================  ===========  =======================================

The cts view's differences of up to 33 ps (32.5 ps on most) lie on
endpoints timed from or to ports (scan and test enables, resets and port
paths), whose delays refer to a register near the mean clock arrival. Their
cause was not traced further. The run's final report timed the platform's
cell Liberty with func alone, while the stages timed the kit's with func and
flow, so the report view is kept apart from the final view. The global-route parasitics of the stage cannot be read back,
since route.guide gives guides but no parasitics, so groute.odb was routed
globally again with the stage's layers and adjustments. That route ended with
congestion (GRT-0115) where the stage's had none, and it stands for the
stage's route only in the mean.

2 Hold cells
------------

The final layout holds 3,097 cells named ``hold*``: 3,073
``sg13g2_dlygate4sd3_1``, 15 ``sg13g2_buf_4``, 7 ``sg13g2_buf_2`` and 2
``sg13g2_buf_1``. The figures below cover the 3,073 delay cells. Each cell's
output was followed through further hold cells and buffers to the first
register, SRAM or port pin, and through logic to the timing endpoints beyond
it. The delay of a cell is its arc delay on the final extraction, the mean of
rise and fall, without derate.

2.1 Origin
~~~~~~~~~~

A cell is counted at the first stage database that holds it. The clock tree
stage's log reports 1,451 and 9 hold buffers, as many as its database holds
(1,444 delay cells and 16 buffers). The global route stage's log
reports 16 from 1,478 violating endpoints (worst -0.734 ns at
``u_tie.origin_pending[8]$_DFFE_PN0P_/SCD``), but its database gained 1,612
delay cells, so that log count is not the number of cells.

===============  ===========  ==============  ==============
Stage            Delay cells  Delay at fast   Delay at slow
===============  ===========  ==============  ==============
Clock tree       1,444        388.4 ns        940.0 ns
Global route     1,605        422.8 ns        1,022.6 ns
ECO              24           7.1 ns          17.4 ns
Final layout     3,073        818.3 ns        1,980.1 ns
===============  ===========  ==============  ==============

A cell adds 0.266 ns at fast and 0.644 ns at slow on average. The cells take
50,180 um2 (16.33 um2 each), 4.3% of the cell area of 1,178,780 um2. 594 of
them are driven by another hold cell, 2,553 reach register or SRAM pins
directly, 316 reach endpoints only through logic, and 204 both.

2.2 Endpoint classes
~~~~~~~~~~~~~~~~~~~~

A cell whose endpoints all fall in one class is counted there. Scan shift
means the SCD pin of a scan flop. No cell reaches a scan enable (SCE), since
the flow's constraints take hold off the scan_en and test_mode ports. Needed
counts the cells that lie on the worst fast-corner hold path of an endpoint
that would fail without the hold cells of that path (section 2.4).

=========================  =====  ========  ========  =====  ======  ===  ======
Class                      Cells  Fast ns   Slow ns   Tree   Global  ECO  Needed
                                                             route
=========================  =====  ========  ========  =====  ======  ===  ======
Scan shift only            1,829  481.4     1,160.6   959    870     0    659
Register D only            701    186.2     454.3     237    456     8    47
Scan shift and register D  342    91.0      218.7     77     262     3    231
SRAM inputs only           154    45.6      111.9     133    9       12   81
SRAM inputs and registers  43     13.0      32.0      37     5       1    16
Output ports               4      1.1       2.6       1      3       0    1
Total                      3,073  818.3     1,980.1   1,444  1,605   24   1,035
=========================  =====  ========  ========  =====  ======  ===  ======

Of the cells at SRAM inputs (only or shared), 133 serve data, 20 address and
1 mask pins alone. No cell serves an SRAM enable, and no register whose
worst hold path starts at an SRAM output carries one.

2.3 SRAM inputs
~~~~~~~~~~~~~~~

A cell that reaches several SRAMs is counted under each of them. The last
column is the median capture less launch clock arrival at the fast corner
on the worst hold paths of that SRAM's inputs that carry cells. A negative
value means the SRAM clock is the earlier one.

==========================  =====  =======  ====  ====  ======  =========  ===========
SRAM                        Cells  Address  Data  Mask  Needed  Endpoints  Capture less
                                   pins     pins  pins                     launch, ns
==========================  =====  =======  ====  ====  ======  =========  ===========
u_capture.u_capture_sram_0  42     9        64    32    18      105        -0.172
u_capture.u_capture_sram_1  43     9        64    64    18      137        -0.155
u_octave.u_octave_sram_0    26     2        24    0     4       26         -0.073
u_octave.u_octave_sram_1    24     2        20    32    5       38         -0.121
u_octave.u_octave_sram_2    34     2        32    0     13      34         -0.126
u_octave.u_octave_sram_3    44     2        42    0     34      34         -0.190
u_octave.u_octave_sram_4    27     2        25    0     7       27         -0.107
u_octave.u_octave_sram_5    30     2        28    0     14      30         -0.224
==========================  =====  =======  ====  ====  ======  =========  ===========

2.4 Slack without the cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every endpoint that a cell reaches (6,180) was timed for hold at the fast
corner on the final view, where the worst hold slack is +0.052 ns (+0.095 ns at slow).
The slack without the cells is that slack less the 0.95-derated delay of the
hold cells on the worst path. It is an upper bound, since another path
through other hold cells may then be worse. The table below covers the
endpoints whose worst path carries hold cells, with slack medians in ns and
the median capture less launch clock arrival (skew) at fast. The skew is
taken as timed, with the 5% derates and before the credit for the common
clock path.

==========================  =====  ======  =======  =======  ======  ==========
Endpoints                   Count  Slack   Without  Fail     Skew    Cells a
                                                    without          path
==========================  =====  ======  =======  =======  ======  ==========
SRAM inputs                 431    +0.357  +0.043   25%      -0.155  1.12
Scan shift (SCD)            1,664  +0.361  +0.086   21%      +0.166  1.34
Register D from registers   2,250  +0.589  +0.175   7%       +0.187  1.78
Register D from ports       119    +0.301  +0.070   0%               1.00
==========================  =====  ======  =======  =======  ======  ==========

Taking the skew out of each path launched by a register (a tree with no
skew between launch and capture) turns these counts of endpoints failing
without cells as follows:

=====================  =========  ================  ==============  ===================
Endpoints              Count      Fail without      Fail without    Skew mean, sigma
                                  cells             cells, no skew  (ns)
=====================  =========  ================  ==============  ===================
Scan shift (SCD)       1,661      345               0               +0.177, 0.117
Register D             2,250      167               0               +0.217, 0.121
SRAM inputs            431        108               322             -0.154, 0.047
=====================  =========  ================  ==============  ===================

Only 1,035 of the 3,073 cells lie on a path that would fail without them on
the final layout: 309 of the 1,444 from the clock tree stage, 718 of the
1,605 from global route and 8 of the 24 from the ECO. The rest were placed
against the 0.10 ns repair margin and against the clock of the placement and
global-route estimates.

2.5 Cause
~~~~~~~~~

The SRAM clock lead does not make the SRAM inputs need hold. The lead puts the
SRAM's clock ahead of the registers that launch its inputs, by a median of
0.07 to 0.22 ns at the fast corner, which adds to their hold slack. These
inputs need cells because the SRAMs ask for up to 0.41 ns of hold at the fast
corner, more than a register's clock-to-output and a short wire. Without the
lead, 322 of the 431 SRAM inputs would fail without cells against 108 now.
A lead costs hold on the read side instead (SRAM output to register), but
the SRAM's clock-to-output is long, and no register fed by an SRAM carries a
cell.

The other 2,876 cells (94%) sit on scan-shift and register-to-register
paths, where the capture register's clock is later than the launching one's,
by 0.18 to 0.22 ns on average at the fast corner. With no skew none of those
endpoints would fail without cells. The skew is largest behind the 44 clock
nets that cross the south octave row (run cts_row_crossing). On the register
endpoints that carry cells it is 0.170 ns (sigma 0.030 ns) where neither
clock passes such a net, 0.261 ns where only the capture clock does and
0.195 ns (sigma 0.136 ns) where both do. 3,988 of the 9,277 register clock
pins are behind a crossing net, but of the register endpoints that carry
global-route cells 94% are captured behind one (28% with the launch clear of
the row). At global route the estimate put the registers behind crossing
nets 0.466 ns later than the clock tree stage did (sigma 0.249 ns, up to
1.363 ns), and extraction brought them back (+0.011 ns against the clock tree
stage, sigma 0.126 ns). The change of the register clock arrival at the slow
corner is given below, mean and sigma in ns, with global route taken from the
routed-again view.

=========================  =========  ====================  ======================  ===================
Registers                  Count      Tree to global route  Global route to final   Tree to final
=========================  =========  ====================  ======================  ===================
Clear of the row           5,289      +0.120, 0.027         -0.230, 0.036           -0.110, 0.023
Behind a crossing net      3,988      +0.466, 0.249         -0.455, 0.219           +0.011, 0.126
=========================  =========  ====================  ======================  ===================

A tree that balanced the SRAM lead differently would not need far fewer
cells. At most the 197 cells at SRAM inputs depend on the lead, and less
lead would need more of them. A tree without the row crossings, as the clock
tree stage now plans with one crossing, removes the cause of most of the
global route's 1,605 cells and the extra skew behind the row. The 0.17 ns
that remains between registers clear of the row, with the 0.10 ns repair
margin, is what the clock tree stage's 1,444 cells answer.

3 Register-file read path at global route
-----------------------------------------

The run's global route report (after repair) gave::

    Startpoint: u_reg_file.read_word[2]$_DFFE_PP_
    Endpoint: u_reg_file.access_rdata[16]$_DFFE_PP_
                                3.155    3.155   clock network delay (propagated)
         1    0.339    2.185    1.602    6.616 ^ u_reg_file._1052_/Y (sg13g2_nor2_2)
         1    0.134    0.962    1.702    8.318 v u_reg_file._1054_/Y (sg13g2_a21oi_2)
                                2.029   10.724   clock network delay (propagated)
                                0.093   10.558   clock reconvergence pessimism
                                        -0.905   slack (VIOLATED)

The same startpoint and endpoint were timed in every view with
``report_checks -format full_clock_expanded``. The clock arrivals are those
at the registers' CLK pins, the data path runs from CLK to D, and all figures
are in ns at the slow corner.

=======================  ==========  ============  =============  ==========  ==========
Figure                   Clock tree  Global route  Global route,  Route,      Final,
                                     (run)         routed again   extracted   extracted
=======================  ==========  ============  =============  ==========  ==========
Launch clock             2.277       3.155         3.381          2.547       2.303
Data path                5.272       7.973         6.331          6.054       5.885
Capture clock            1.909       2.029         2.028          1.830       1.831
Clock pessimism removed  0.091       0.093         0.093          0.082       0.082
Setup time               0.333       0.334         0.334          0.335       0.335
Slack                    +2.552      -0.905        +0.511         +1.411      +1.825
Launch less capture      0.368       1.126         1.353          0.717       0.472
Endpoint's worst slack   +2.134      -0.905        +0.511         +1.246      +1.277
=======================  ==========  ============  =============  ==========  ==========

The endpoint's worst path starts at ``u_reg_file.access_state[3]`` at the
clock tree stage, at ``read_word[1]`` on the routed extraction and at
``access_state[4]`` on the final view. The run's final report read +1.341 ns
at the endpoint.

From the clock tree stage to global route the path lost 3.457 ns. The data
path took 2.701 ns of it and the clock skew 0.756 ns (launch 0.878 ns later,
capture 0.120 ns later, 0.002 ns more pessimism removed). Of the data loss,
1.992 ns lie on ``u_reg_file._1052_`` and ``_1054_``: the net ``_29278_``
that ``_1052_`` (``sg13g2_nor2_2``) drives runs 495 um north across octave
SRAM 5 at x = 1,678 um, and global route gave it 1,728 um of guides and
0.339 pF, against 0.087 pF estimated after the tree and 0.146 pF extracted
at the end. The launch clock comes through two clock nets that cross the
south octave row. ``clknet_2_3_0_clk_core_regs`` had 1,447 um of guides for
a pin box of 271 by 363 um, and ``clknet_7_98_0_clk_core_regs`` 2,002 um for
its six pins, whose box on the final layout is 416 by 431 um. In the
routed-again view the stages behind them (``clkbuf_3_6_0_clk_core_regs`` and
``clkbuf_leaf_414_clk_core_regs``) took 0.593 and 0.922 ns, against 0.220
and 0.343 ns after the tree and 0.311 and 0.347 ns at the end. The capture
register is clocked clear of the row.

Most of the loss is data path (78%) and the rest clock skew (22%). Both
come from global-route guides around the south octave row that the detailed
route did not repeat, and neither survived to extraction. The stage's
repairs upsized the fanout buffers of ``read_word[2]`` against it
(``fanout29399`` from ``sg13g2_buf_4`` to ``sg13g2_buf_16``).

4 Stage margins
---------------

4.1 What the table's mean covers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean and sigma of the stage margin table are taken over the near-critical
endpoints alone, those within 0.5 ns of failing after extraction, which were
16 of the 23,839 in this run. Over every endpoint the losses of the run's own
slack reports are small and of either sign, as the table below shows (mean
and sigma in ns, a positive loss is slack lost).

==============  ================  ==========================
Stage           16 near-critical  All 23,839 endpoints
==============  ================  ==========================
Placement       +1.217, 0.937     +0.261, 0.708
Clock tree      +1.122, 0.961     -0.116, 0.732
Global route    +0.076, 0.335     -0.478, 0.789
==============  ================  ==========================

The loss from the clock tree stage is therefore no offset on every endpoint.
The 16 near-critical endpoints are 12 ``u_tie`` origin registers, 3
``u_octave.u_schedule.plan_level`` registers and
``u_tie.origin_pending[3]``, whose loss of 4.654 ns sets the 4.66 ns margin.

4.2 Split by step
~~~~~~~~~~~~~~~~~

The loss from the clock tree stage to the run's report was split into three
steps whose sum it is. Over all endpoints the total differs from the run's
-0.116 ns by the port offsets of the cts view (section 1). Step A times the
final netlist and placement with the same placement estimate as the clock
tree stage, so it holds every change made after the tree (repairs, hold
cells, ECO clock buffers and legalization).
Step B replaces the estimate by the extraction on the final netlist. Step C
changes to the platform's Liberty and func alone, as the run's report did.
Mean and sigma in ns are given below.

==================================  ================  ==================
Step                                16 near-critical  All 23,839
==================================  ================  ==================
A  changes after the tree           +1.185, 0.888     +0.107, 0.363
B  estimate to extraction           +0.153, 0.098     +0.038, 0.181
C  Liberty and constraints          -0.216, 0.032     -0.267, 0.521
Total                               +1.122, 0.961     -0.122, 0.741
==================================  ================  ==================

For all endpoints by pin, the mean of each step in ns is given below. The
reset pins gain 1.16 ns in step C because the flow's constraints leave
test_mode free, and their worst path is then the 8.695 ns bound from that
port.

===========  =====  =======  =======  =======  =======
Pin          Count  A        B        C        Total
===========  =====  =======  =======  =======  =======
D            9,257  +0.209   +0.133   -0.090   +0.252
SCD          9,263  +0.077   +0.022   -0.030   +0.069
RESET_B      4,494  -0.016   -0.147   -1.156   -1.319
SRAM input   636    -0.072   +0.201   -0.030   +0.098
Other        105    +0.143   +0.132   -0.322   -0.046
Port         84     +0.009   -0.096   +0.004   -0.083
===========  =====  =======  =======  =======  =======

4.3 Components
~~~~~~~~~~~~~~

The worst setup path of 199 endpoints was taken apart in each view: the
16 near-critical ones and 184 at evenly spaced ranks of the extracted slack
(one in both). The loss splits into the launch clock, the capture clock with
its pessimism removal, the cell and the wire delays of the data path, and the
setup time, and the parts add up to the loss within 1 ps. The table below
gives mean and sigma in ns for the near-critical endpoints and for the sample
without its 36 reset pins.

=====================================  ================  ===========================
Component and step                     16 near-critical  163 sampled, reset pins out
=====================================  ================  ===========================
Launch clock, A                        -0.010, 0.010     -0.007, 0.033
Launch clock, B                        -0.106, 0.043     -0.057, 0.097
Capture clock, A                       +0.045, 0.020     +0.012, 0.032
Capture clock, B                       -0.175, 0.089     +0.023, 0.128
Cell delay, A, hold cells added        +1.716, 0.785     +0.339, 0.680
Cell delay, A, other                   -0.550, 0.166     -0.079, 0.189
Cell delay, B, nets clear of SRAMs     +0.406, 0.100     +0.093, 0.139
Cell delay, B, nets at SRAMs           +0.005, 0.011     +0.006, 0.038
Wire delay, A                          -0.032, 0.018     -0.004, 0.016
Wire delay, B, nets clear of SRAMs     +0.011, 0.002     -0.001, 0.012
Wire delay, B, nets at SRAMs           +0.001, 0.003     -0.001, 0.012
Setup time, A and B                    +0.022, 0.017     -0.001, 0.024
All of C                               -0.216, 0.032     -0.074, 0.074
Total                                  +1.122, 0.961     +0.262, 0.576
=====================================  ================  ===========================

Nets at SRAMs have an SRAM pin or a pin box within 20 um of an SRAM. In step
B a cell's delay change is put under the net that it drives, and 8 of the
199 paths changed startpoint between the views (the remainder, +0.004 and
+0.013 ns, is not listed).

On every near-critical endpoint the worst path of the final layout carries
two to seven hold cells, most of them placed by global route (seven cells and
4.556 ns on ``u_tie.origin_pending[3]``, two cells and 1.30 to 1.42 ns on
the origin registers). On 15 of the 16 the worst path also starts at
another register than at the clock tree stage, which gives the -0.550 ns of
other cells.

4.4 Estimate bias
~~~~~~~~~~~~~~~~~

The wire capacitance of the 1,305 nets on the sampled paths was compared at
the slow corner between the placement estimate and the extraction of the
final layout:

=======  ==========================  ======  ==========  ==========  =====
Nets     Class                       Count   Estimate    Extracted   Ratio
                                             fF          fF
=======  ==========================  ======  ==========  ==========  =====
Data     clear of SRAMs, < 20 um     302     531         651         1.23
Data     clear of SRAMs, 20-100 um   359     3,290       4,312       1.31
Data     clear of SRAMs, > 100 um    208     10,399      12,579      1.21
Data     at SRAMs                    27      2,717       3,839       1.41
Clock    clear of SRAMs, < 20 um     32      53          53          0.99
Clock    clear of SRAMs, > 20 um     342     12,800      14,984      1.17
Clock    crossing or at SRAMs        35      2,272       4,723       2.08
=======  ==========================  ======  ==========  ==========  =====

The placement estimate thus finds about four fifths of the extracted signal
capacitance, yet about one and a half times the extracted wire delay on the
same pins (9.12 against 6.25 ns summed over the sampled pins clear of SRAMs,
5.19 against 3.31 ns at SRAMs). The clock part of step B depends on the
crossing nets, as the table below shows for the 163 sampled endpoints
(launch and capture together, mean and sigma in ns).

=================================  =====  ================
Clock behind a crossing net        Count  Step B clock loss
=================================  =====  ================
Neither launch nor capture         81     +0.009, 0.027
Capture only                       29     -0.191, 0.123
Launch only                        4      +0.126, 0.085
Both                               49     -0.026, 0.163
=================================  =====  ================

4.5 Bias and scatter
~~~~~~~~~~~~~~~~~~~~

Three parts of the loss could be corrected in the flow:

- Step C is bookkeeping. The stages and the report timed different Liberty
  files and constraints, worth -0.216 ns on the near-critical endpoints and
  -1.16 ns on reset pins. The final report now reads the kit's Liberty, as
  the stages do. The constraints still differ, so the margins should leave
  out the reset pins and clock gate enables as they leave out SCE, or the
  report should time func and flow.
- The placement estimate's signal capacitance is about a quarter low, while
  its wire delay is about half again too high. The data cells' part of step
  B (+0.093 ns on the sample, +0.406 ns on the near-critical paths of 30 to
  40 small gates) is that bias. Raising the signal capacitance of
  ``set_wire_rc`` by about 25%, and lowering its resistance until the wire
  delay matches, would take most of it out. The values need a fit, which was
  not made.
- The clock is not biased where no crossing net is involved (+0.009 ns,
  sigma 0.027 ns). A uniform clock latency correction would not help, since
  the registers clear of the row all move by about -0.11 ns, launch and
  capture alike.

What remains is scatter. Step A carries sigma 0.595 ns on the sample and
0.888 ns on the near-critical endpoints, from hold cells that global route put
on paths with setup slack to spare. It is no estimate error but a later
repair, and it can only be bounded by a margin or avoided by a better
global-route clock. The clock part of step B scatters by 0.12 to 0.16 ns
where a crossing net stands ahead of a register, and the data cells by
0.14 ns after the bias is taken out. With the bias of step B and the
bookkeeping of step C removed, the clock tree stage's loss on the
near-critical endpoints would be about +1.19 ns (A) with 0.89 ns of scatter,
so the margin is set by hold repair after the tree, not by the tree's
estimate.

5 Not done
----------

- The global-route parasitics of the stage were not recovered. The
  routed-again view ended with congestion and differs from the run's slacks
  by 0.208 ns sigma, so its figures stand for the mechanism, not the run's
  values.
- The slack without hold cells is an upper bound from one path an endpoint,
  at the fast corner only, and no cell was removed and the layout re-timed.
- The suggested ``set_wire_rc`` values were not fitted or tried in a run.
- The component split covers 199 endpoints, not every endpoint. The step
  totals of section 4.2 cover all 23,839.
- Why the global route stage's log reports 16 hold buffers where its
  database gained 1,612 delay cells was not traced.
