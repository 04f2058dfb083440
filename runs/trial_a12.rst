Trial trial_a12: the refitted stage margins to global route
===========================================================

Trial trial_a12 ran ``RUN_NAME=trial_a12 make signoff`` in a fresh clone of
commit fa1828c with an empty build folder, to take the refitted stage margins
(0.60, 0.50 and 0.00 ns, doc/flow.rst section 5.5) and the global route's
antenna diodes through a whole run. Synthesis to the clock tree ran once, at
fa1828c. The global-route stage ran four times, by hand on the same clock
tree database, as the global-route design repair was tried and taken out
again (doc/flow.rst, section 4.10). The last run, at commit 352eb1e, is the
one below. Its diode repair ran inside an incremental global route, stopped
with DPL-0036 and was legalized there. In trial route_nofill the same form
crashed with GRT-0183 and left a route that could not be closed (GRT-0172),
so at the next commit the repair runs outside and only the legalization
after a stop runs inside, the form that trial route_nofill then passed. The run was
stopped there, so that its cores could take the ECO repeat check. Up to two
other 8-thread jobs ran beside it throughout, so its stage times are upper
bounds.

1 Stage times
-------------

The stage times are taken from the file times of the saved databases. The
stages to the clock tree are those of a ``make`` from an empty build.

=================  ==============  ==============
Stage              release_1_1_b   trial_a12
=================  ==============  ==============
synth to power     1 min 27 s      about 2 min
grid
global_place       12 min 5 s      12 min 28 s
detail_place       6 min 3 s       2 min 46 s
cts                42 min 11 s     10 min 40 s
groute             17 min 15 s     16 min 45 s
=================  ==============  ==============

The clock tree stage's own step times were: tree 52 s, SRAM lead search 383
s, setup repair 103 s and hold repair 21 s. Its lead search did not run a
second time, because no lead drifted in the repair. Global route took 422 s
to the end of its first route, 267 s for its repairs, 180 s for the jumpers
and 88 s for the diodes.

2 What the margins changed
--------------------------

Detailed placement's setup repair found 231 endpoints under its 0.60 ns
margin and met it (1 endpoint left for its second pass), where
release_1_1_b's found 1,758 under 2.03 ns and ended with ``RSZ-0062``
twice. The tree stage's repair found 178 endpoints under 0.50 ns, against
1,080 under 1.70 ns. The figures at the end of global route are given below
(cells without fill, buffers of every kind, hold cells named ``hold*``).

======================  =============  =============
Figure                  release_1_1_b  trial_a12
======================  =============  =============
Placement buffers       605            103
Placement cells sized   855            140
Tree repair buffers     2,035          105
Cells                   53,582         52,913
Buffers                 11,712         11,006
Hold cells              1,520          1,468
Antenna diodes          0              89
Design area             2,350,195 um2  2,332,501 um2
Worst setup             0.00 ns        -0.02 ns
Total negative slack    0.00 ns        -0.11 ns
Worst hold              +0.10 ns       +0.07 ns
Latest register         2.601 ns       2.568 ns
Clock slew              0.407 ns       0.350 ns
Clock target misses     15             0
======================  =============  =============

The clock target misses are counted against the targets of each run's
commit (release_1_1_b's were refitted after it, doc/flow.rst section 5.7).
The margins took 669 cells and 17,694 um2 (0.75%) off the layout at global
route and 31 minutes off the tree stage. Global route ended 0.02 ns short
of its zero margin on its own parasitics, on which release_1_1_b's
extraction read 0.19 ns or more better on every near-critical endpoint. The
136 pins over their transition limit on global-route parasitics (110 in
release_1_1_b) are left to the ECO, as before.

3 Clock at global route
-----------------------

The tree stage put the capture SRAMs' leads at 0.708 and 0.737 ns (aim 0.71
ns) and the octave SRAMs' at 0.816 to 0.861 ns (aim 0.83 ns) on the
placement estimate, with the latest register at 2.359 ns and the worst
clock slew at 0.365 ns. Global route met every clock target: latest
register 2.568 ns (target 2.88), slew 0.350 ns (0.45), capture leads 0.783
and 0.787 ns (0.62 to 0.84) and octave leads 0.908 to 0.981 ns (0.83 to
1.05).

The global-route stage of commit d4e2bf0, with the diode repair outside an
incremental global route, ran once more on the same clock tree database,
alone on the machine. It ended in 807 s with the same figures: setup -0.02
ns (TNS -0.11 ns), hold +0.07 ns, design area 2,332,501 um2 and 0 clock
target misses. Its diode repair found 60 antenna nets on the global routes
and inserted 83 diodes, which left 4, stopped with DPL-0036 in its second
iteration, and the diodes were then legalized with the fences opened.

4 Not run
---------

Detailed route, the ECO, finish, the own checks and sign-off were not run
on this trial, and its power was not measured. Requirement 9's margin check
needs an extracted layout and was not run either. The global-route runs
before the last, with the design repair on global-route parasitics, are
recorded in doc/flow.rst section 4.10.
