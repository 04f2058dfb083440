Run closure_eco_clock: the clock set on the extraction by the ECO
=================================================================

The final layout of run release_1_0 met setup, hold and transition, and
missed on its clock tree: octave registers up to 2.900 ns of insertion at slow
(2.7 ns allowed), 12 of 14 SRAM clock leads at 0.806 to 1.188 ns, port skew
0.561 ns and two register clock pins over 150 ps at typical
(runs/release_1_0.rst). This run judged the ECO of commits feb3685 and
aefa1e9 on release_1_0's routed database: its build was copied up to the
routed database into a clone at commit aefa1e9 (the stages' inputs are the
same by content, so make started at the ECO), and ``RUN_NAME=closure_eco_clock
make signoff RECORD=1`` ran from there, 8 threads a stage, beside the last
own checks of release_1_0. A commit that only removed two stale pending rows
(943b3e9) was pulled before sign-off started, so the run names that commit.
It is not a run from an empty build.

1 ECO rounds
------------

Round 1 gave a leaf buffer to 2 registers hung on upper clock nets and the
next size to 23 clock buffers whose nets reached a load over 0.2 ns of slew.
From round 2 each macro whose lead was over 0.80 ns got ``sg13g2_buf_4``
stages ahead of its clock buffer, at an assumed 0.12 ns a stage.

=====  =========  =========  =========  =====  ===========  =====================================
Round  Setup ns   Hold slow  Hold fast  Slew   Capacitance  Clock and lead changes
=====  =========  =========  =========  =====  ===========  =====================================
1      -0.617     +0.092     -0.007     185    2            2 leaf buffers, 23 clock buffers sized
2      -0.083     +0.186     +0.021     23     1            2 more sized; 7 lead stages on capture
                                                            SRAM 1 (0.913 ns) and octave SRAMs 2,
                                                            3 and 5 (1.019, 0.910, 0.955 ns)
3      -0.349     +0.094     -0.023     48     3            octave SRAMs 2 to 5 now led by 0.658
                                                            to 0.694 ns, under the window
after  -0.097     +0.094     +0.053     0      0
=====  =========  =========  =========  =====  ===========  =====================================

The figures are each round's extraction before its repair, with the kit's
cell Liberty. The ECO took 1 h 36 min (rounds 1 to 3 rerouted 358, 77 and 34
nets), beside the sign-off of release_1_0.

The lead stages added more than the assumed 0.12 ns each: the two stages on
octave SRAM 2 turned a lead of 1.019 ns into 0.694 ns, about 0.16 ns a stage,
and the script can add stages but not take them out. Setup fell to -0.349 ns
in round 3 because the later SRAM clocks shortened the SRAM read paths.

2 Own clock checks
------------------

==================================  ======================  ======================
Figure                              release_1_0             closure_eco_clock
==================================  ======================  ======================
Worst clock-tree slew at slow       0.685 ns                0.676 ns
Register clock pins over 150 ps     2                       0
at typical
Latest clock_core sink, slow,       2.900 ns                2.732 ns
5% OCV
Sinks over 2.7 ns                   203                     66
SRAM leads within 0.70 to 0.80 ns   2 of 14                 10 of 14
Leads outside                       0.806 to 1.188 ns       0.661 to 0.693 ns
==================================  ======================  ======================

The worst clock-tree slew is still at ``clkbuf_leaf_21_clk_core/A``, fed by a
``sg13g2_buf_16`` over about 520 um, which the ECO cannot size up further.

3 Sign-off
----------

``SIGNOFF PASS derby_dmap: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, after 2,529 s with 8 jobs. Every group passed:
lock, design, size, structure, placement, bench, antenna, grid, crossings,
equivalence, coverage, parasitics, electrical, corners, slack, power,
clocks, constrained, sdc, exceptions, gate-level simulation, macros, RTL,
IR drop, routing, mutants, LVS, DRC and the goals.

==================================  ======================  ======================
Figure                              release_1_0             closure_eco_clock
==================================  ======================  ======================
Setup, func, slow / typ / fast      +0.193 / +2.893 /       +0.149 / +2.979 /
                                    +3.249 ns               +3.309 ns
Setup, shift, slow                  +7.444 ns               +7.444 ns
Hold, fast / typ / slow             +0.079 / +0.157 /       +0.066 / +0.100 /
                                    +0.278 ns               +0.114 ns
Port skew, clk_core, slow           0.561 ns (miss)         0.278 ns
Clock slew at register pins, typ    362 ps (miss)           112 ps
clk_core mean arrival, slow         2.049 ns                2.029 ns
Clock skew (sign-off)               1.011 ns                0.831 ns
Power, typical, workload            86.85 mW                87.07 mW
IR drop                             0.052%                  0.047%
Cell area                           1,177,707 um2           1,178,805 um2
Wire length                         4.43 m                  4.43 m
DRC markers                         0                       0
==================================  ======================  ======================

4 Other own checks
------------------

Floorplan, scan shift (every chain, with its bad chains failing), X-check
(with its broken cases), the views and their damaged copies, the layer RC
check (total error -0.2, +0.3, +3.2 and +5.3% on Metal2 to Metal5) and the
margin check (no endpoint meeting a margin in use failed after extraction)
passed. The bad layouts of the clock checks failed them, as they must.

5 What it leaves
----------------

- Sign-off passed on a layout that an ECO continued from release_1_0's
  routed database. The release run from an empty build at this flow was not
  made; ``signoff run --release`` on this layout passed (section 6).
- The own clock checks fail (section 2), and stand as the own rows of
  signoff/pending with their causes and attempts.
- The lead stages' delay is assumed, not measured; a stage that overshoots
  cannot be taken out. The fix belongs in the tree stage: buffers sized for
  the octave side's long upper nets, so that the leads set after the tree
  hold after routing.

6 Release bars
--------------

``signoff run signoff/derby_dmap.toml --release`` was run twice on this
run's final layout, each in a clone of its own with only the three files
that sign-off reads (synthesized netlist, final database, GDS) copied in:

- At commit 943b3e9: ``SIGNOFF FAIL derby_dmap (not signed off): 29
  passed; failed: record``. That commit's runs/signoff.csv still held the
  figures of signoff_fifth, and cell area, setup slack and wire length were
  beyond their tolerances against them.
- At commit 24451e6, which records this run's figures: ``SIGNOFF PASS
  derby_dmap: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
  with the report's release flag set and nothing listed as not run. Its DRC
  took 600 s, with the note ``the kit's extra rules were not run: this is a
  release of over 10,000 cells``.

This is not the release of the block: the layout comes from an ECO on the
routed database of release_1_0, not from a ``make signoff`` from an empty
build at one commit, and the own clock checks fail on it.
