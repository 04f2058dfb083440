Run time of the release 1.1 flow, traced from its logs
======================================================

Run release_1_1_b, the release 1.1 run, took 7 h 37 min from an empty build
to the GDS and 89 min more for sign-off, against 3 h 43 min in all for
release_1_0_b. Three stages took the difference: the clock tree (42 min
against 21), detailed route (2 h 15 min against 51 min) and the ECO (4 h 0
min against 1 h 24 min). The causes below are read from the stage logs in
that run's build folder. OpenROAD prints the elapsed time of each router
step (``DRT-0267``), and the stage scripts now print their own
(``time ...`` lines) as well.

1 Detailed route
----------------

Every call of ``detailed_route`` starts with pin access over the whole block
and then passes over the whole die at least twice, however few nets it has
to route. The route stage of release_1_1_b made four calls, the first for
the whole block and one for each of three antenna rounds, in which 84, 5 and
1 nets broke the antenna rules after the call before.

==========================  ==========  ============  =========================
Call                        Pin access  Routing       Markers after iteration 0
==========================  ==========  ============  =========================
Whole block, 18 iterations  4 min 32 s  1 h 4 min     30,117
Antenna round 1 (84 nets)   6 min 37 s  14 min 10 s   2,774
Antenna round 2 (5 nets)    5 min 59 s  13 min 38 s   276
Antenna round 3 (1 net)     6 min 47 s  10 min 29 s   20
==========================  ==========  ============  =========================

The antenna rounds thus took 64 minutes, more than half of them for six
nets. The route stage's global route had mended antennas with layer jumpers
alone, because a diode in the octave channel once found no legal site there.
The first call's iterations are given below (elapsed time at 8 threads).

=========  ========  ==========
Iteration  Markers   Time
=========  ========  ==========
0          30,117    12 min 1 s
1          8,128     9 min 47 s
2          7,353     12 min 8 s
3          813       8 min 58 s
4          270       4 min 29 s
5          115       3 min 7 s
6 to 11    44 to 15  2 min 55 s
12         2         7 min 11 s
13 to 17   2 to 0    3 min 43 s
=========  ========  ==========

The first four iterations, each a pass over the whole die with every net
that has a marker ripped up, took 43 minutes. Iteration 12 spent 7 minutes
on two markers. Neither is a setting of the flow: the router's iteration
schedule is its own, and the iteration limit of 64 was not reached.

2 ECO
-----

The ECO of release_1_1_b ran three rounds, which rerouted 278, 34 and 2
nets. Each round made one router call for its nets and then up to two
antenna rounds, each another call, so that the ECO made nine calls in all.

=====  ===============  ==============  ============  ===================
Round  Call             Pin access      Routing       Antenna nets after
=====  ===============  ==============  ============  ===================
1      278 nets         5 min 0 s       56 min 23 s   9
1      antenna round 1  6 min 11 s      13 min 37 s   2
1      antenna round 2  5 min 47 s      12 min 44 s   0
2      34 nets          6 min 37 s      23 min 8 s    1
2      antenna round 1  5 min 37 s      11 min 54 s   1
2      antenna round 2  6 min 19 s      11 min 6 s    1
3      2 nets           5 min 27 s      10 min 6 s    1
3      antenna round 1  5 min 25 s      8 min 58 s    1
3      antenna round 2  5 min 53 s      9 min 18 s    0
=====  ===============  ==============  ============  ===================

Pin access took 52 minutes and routing 2 h 37 min of the ECO's 4 hours.
A call that reroutes a few nets still passes over the whole die until its
markers are gone, and it starts with many markers that those nets do not
make. Trial reroute_51 took the wires off 51 signal nets of release_1_1_b's
routed database and ran the router for two iterations at 3 threads: it
found 1,449 markers after iteration 0 (10 min 46 s) and 1,414 after
iteration 1. Of the 1,414, 1,410 were Metal Spacing and 1,136 lay on
Metal1, and 1,234 named a tree root net (``clknet_0_*``), which carries the
tree builder's double-spacing rule, many with that net alone as their
source. The first route of the same layout had ended with 0 markers, so the
markers come from the router reading the routed root nets back, not from the
layout. The rule stays: it is the clock's, and dropping it to save time is
not allowed here. A run of the same trial with ``-no_pin_access`` gave the
same 1,449 and 1,414 markers and no more than 8 fewer after iteration 2, so
skipping pin access on a rerouting call saves its 5 to 7 minutes but was
not taken up, because new ECO cells need access points.
A call that reroutes two nets costs about 15 minutes. Each round also
removed the fill and placed it again around its calls, and the last round's
antenna repair left one net that the round after it had to carry.

3 Clock tree
------------

The tree itself took under a minute. The time went into setup repair at the
stage margin of 1.70 ns, which no placement reaches. The first repair found
1,080 endpoints under the margin, inserted 2,035 buffers, removed 1,626 of
them again as chains and repaired once more without buffering, both passes
ending with ``RSZ-0062`` (unable to repair all setup violations). Three SRAM
leads drifted in the repair, so the lead search and both repairs ran a
second time (544 and 729 endpoints). Detailed placement did the same against
its 2.03 ns margin (1,758 endpoints, 605 buffers, 855 cells sized up,
``RSZ-0062`` twice).

4 Fill and the clock nets' rule
-------------------------------

Fill was placed ahead of detailed routing, 132,965 cells of the final
186,673. Trial route_nofill ran the route stage without it on the global
route of trial lead_aims, to which the new global-route diodes had been
added, beside two other jobs. Pin access took 5 min 14 s and iteration 0
14 min 4 s with 31,949 markers, against 4 min 32 s and 12 min 1 s with fill
in release_1_1_b, so the fill costs the first steps nothing. The router
then converged more slowly than trial lead_aims on the same placement with
fill and without the diodes.

=========  ==============  ==============
Iteration  lead_aims       route_nofill
=========  ==============  ==============
0          29,994          31,949
3          427             686
6          50              220
9          36              88
12         0               65
=========  ==============  ==============

Which of the two differences slowed it was not separated, and the fill
stays ahead of routing. The diodes did their part: the first call left 26
antenna nets against 67 in trial lead_aims, and two antenna rounds (26 to 2
to 0) took 31 minutes against three rounds there. The whole stage took
2 h 8 min beside the other jobs, with the first call at 1 h 38 min.

The clock tree builder gives the upper nets of
each tree a non-default rule of its own (``CTS_NDR_0`` to ``CTS_NDR_109``),
222 clock nets in release_1_1_b's global-route database, and the ECO's
branch spacing step gives a few SRAM branch nets the same kind of rule. Their
share of the router's time was not measured.

5 What the changes measured
---------------------------

The ECO at commit 36d5db7 and later makes one router call a round and mends
antennas once, after its last round. Trial eco_calls ran it on the routed
database of trial route_nofill, with a second ECO on the same database
beside it for the repeat check (section 6), so that 16 threads shared the
15 cores throughout. Its steps are given below, from the ECO's own
``time`` lines.

================================  ===========  ==============================
Step                              Time         Result
================================  ===========  ==============================
Extraction of the routed layout   75 s         setup +0.406, hold +0.046 ns
                                               fast, 118 slew and 6
                                               capacitance pins
Round 1 repair                    96 s         76 drivers buffered, 250 nets
                                               to reroute
Round 1 router call               55 min 14 s  0 markers after 10 iterations
Round 1 extraction                47 s         clean, so no round 2
Antenna rounds (8, then 3 nets)   42 min 30 s  0 antenna nets
Last extraction                   108 s        setup +0.408, hold +0.140 slow
                                               and +0.045 fast, clean
================================  ===========  ==============================

The ECO took 1 h 44 min with three router calls, against 4 h 0 min and nine
calls in release_1_1_b. Its first round still took 55 minutes, over the 30
allowed for a round: its router call started with 5,192 markers and needed
four whole-die passes (5,192, 2,038, 1,949 and 312 markers) before the
passes around markers alone, the same course as release_1_1_b's first round
(5,607, 2,122, 1,977, 268). The root nets' rule markers of section 2 are
part of that start. Each antenna round cost about 20 minutes beside the
other job, of which pin access was about 6.

The route stage with fill and the global route's diodes together has not
been timed on one layout. From the figures above it is expected near the
first call of release_1_1_b (1 h 9 min with pin access) plus one or two
antenna rounds of about 15 minutes each.

6 ECO repeat check
------------------

``scripts/eco_repeat.sh --selftest`` ran a second ECO on route_nofill's
routed database beside trial eco_calls, with eco_calls' result as the first,
at the ECO script of commit 66c6a4a, which is unchanged since. The second
run took 6,144 s to its last extraction, against 6,207 s. The check failed
a copy of the first DEF with one component moved by one site, as it must,
and then passed:

::

    eco_repeat: the comparison failed a DEF with a moved component, as it must
    PASS  eco_repeat: build/eco_repeat/first.def and build/eco_repeat/second.def are equal (COMPONENTS 186725 ;)

7 Not run
---------

No whole run of the flow at the current commit has been made, so the 5 h
target for ``make signoff`` from an empty build is not shown. The route
stage with fill and the global route's diodes together was not timed, the
stages after global route were not run on trial_a12's placement, and every
trial ran beside one or two other 8-thread jobs.
