Second and third whole passes, and two ECO trials
==================================================

Four make signoff runs followed the first whole pass. Each started in a fresh
clone, with its own build folder and 8 threads a stage.

============== ======== ================================================================
Run            Commit   Content
============== ======== ================================================================
signoff_second fcc93c4  every stage from an empty build; fitted layer RC, diode rounds
                        inside an incremental global route; stopped after its own clock
                        checks, once signoff_third had overtaken it
signoff_third  ba1a330  every stage from an empty build and the whole sign-off run to its
                        end; synthesis that keeps every RTL register, SRAM clock feeds
                        with repeaters, 25% slew and load margin at global route, diode
                        rounds in the ECO
signoff_fourth 13fb743  the routed database of signoff_third; ECO setup repair allowed to
                        buffer and swap pins; stopped after the final extraction
signoff_fifth  042f511  the routed database of signoff_third; ECO that also buffers the
                        weak gates of failing paths; own checks run by hand and the whole
                        sign-off run, recorded
============== ======== ================================================================

1 Antennas and opens
--------------------

The first pass left 51 nets open at unwired diodes, because the route
stage's diode rounds ran without global-route guides for the new pins. With
each round inside ``global_route -start_incremental`` and the wires of every
net that gained a diode destroyed, the rounds now close::

    signoff_second  route  [INFO ANT-0002] Found 86 net violations.   (after the first detailed route)
                           [INFO ANT-0002] Found 0 net violations.    (after one round)
    signoff_third   route  65, then 3, then 0 nets over two rounds; 0 router markers

In signoff_second the ECO, which had no diode round yet, left 8 antenna nets.
signoff_third runs the same rounds after the ECO's reroute (84 nets) and ends
with none. Sign-off's antenna, routing, lvs and parasitics checks pass on
signoff_third, and their four pending rows were removed.

2 Registers against the RTL
---------------------------

The rtl check had left 200 of 9157 registers unproved in the first pass.
Synthesis merged registers of equal next state (ref_slot into slot_client,
octave op_slot_entry bits into op_entry, the sign copies of the DPLL's
proportional term, 16 sign bits of the register file's snapshot),
opt_mem_widen filed the three words of u_octave.stage_client under the name
of the first, and one constant bit was removed. The reported difference at
u_octave.stage_client[0] was that renaming, not a functional fault. The
coarse steps of synthesis are now written out with ``opt -keepdc`` and
without opt_mem_widen, at a cost of 36 cells (46,456 to 46,492 in sign-off's
count, 46,464 to 46,500 in the synthesis report). The rtl check
proves all 9223 registers, 76 outputs and 2440 macro inputs of the final
netlist of signoff_third.

3 Electrical limits
-------------------

Global route now repairs slew and load with 25% in hand. Before the ECO of
signoff_third the flow's extraction found 18 slew and no load misses, against
193 and 13 in the first pass. Sign-off found 4 pins at most 1.215 ns against
the 1.2 ns limit and no load miss; the first pass had 39 pins up to 1.507 ns
and octave SRAM read-data pins up to 99.76 fF against 64 fF.

4 Setup after extraction
------------------------

Setup at global route reached -0.22 ns (TNS -0.34 ns) in signoff_third, from
-2.27 ns before repair. After extraction the flow read -1.37 ns before the ECO
and -0.99 ns after it. Sign-off read -0.818 ns at slow in func, with 3 of
19,193 endpoints failing, all in the octave term counters::

    Startpoint: u_octave.u_terms.selected_count[16]$_DFF_P_
    Endpoint:   u_octave.u_terms.next_value[29]$_SDFF_PP0_
         3    0.125    0.814    0.658    5.216 ^ u_octave._6381_/Y (sg13g2_nor2_2)
         1    0.124    0.801    0.699   10.870 ^ u_octave._6418_/Y (sg13g2_nor2b_2)
                                        -0.522    9.916   library setup time
                                        -0.988   slack (VIOLATED)       (flow extraction)

The path has about 30 stages, and its two weakest gates each drive 0.12 pF of
routed wire at 0.8 ns of slew, which also raises the flop's setup time to
0.52 ns. Two ECO trials on the same routed database followed. The table
gives the setup slack at slow after the ECO's repair (estimated on the
changed nets), on the flow's extraction, and in sign-off.

=============== ================================= ========= ========= =========
Run             ECO repair                        Estimated Extracted Sign-off
=============== ================================= ========= ========= =========
signoff_third   sizing only                       -0.758 ns -0.99 ns  -0.818 ns
signoff_fourth  sizing, buffering, pin swaps      -0.596 ns -1.05 ns  not run
signoff_fifth   as fourth, and a buf_8 after each -0.778 ns -0.80 ns  -0.618 ns
                weak gate of a failing path
=============== ================================= ========= ========= =========

Rebuffering failed on exactly the nets that mattered (RSZ-0075,
makeBufferedNet failed for u_octave._6381_/Y, _6410_/Y and _6414_/Y), so
signoff_fifth puts a buf_8 beside every gate of a failing path whose output
slew is over 0.5 ns (three nets), and sizes again. insert_buffer without
explicit names crashed OpenROAD there (signal 11 in the name uniquifier), so
the buffers are named. The estimate after that repair looked worse, but after
the reroute the flow's extraction read 0.19 ns better, and sign-off 0.20 ns.
The flow keeps the ECO of signoff_fifth. The remaining 0.62 ns must be won
before routing: the term-count logic must reach global route with margin
(section 6).

5 Clock tree
------------

Insertion delay now meets its limit: clk_core reaches its sinks from 1.251 to
2.488 ns at slow on the final extraction of signoff_third, against 2.883 ns
in the first pass. Feeds over 800 um got a repeater, and the clock slew check
finds one pin over 0.5 ns (sram_clock_buffer_2_repeat/A, 0.521 ns), against
two up to 0.548 ns before. Three SRAM clock leads still miss 0.7 to 0.8 ns
after extraction (octave SRAM 0 0.486 ns, SRAM 2 0.925 ns, SRAM 4 0.665 ns),
although all lay between 0.697 and 0.831 ns on placement parasitics.

In signoff_second, the worst path after extraction ran from a register leaf
at 2.66 ns to a gated capture at 1.90 ns. The clock nets' capacitance varies
with their neighbours: clknet_5_14_0_clk_core_regs has 790 um of routed wire
and 214 fF, 135 fF of it coupling, while clknet_5_4_0_clk_core_regs has
178 um and 44 fF, 12 fF of it coupling. A non-default rule with double
spacing on the clock nets is the usual cure for that spread. It has not been
tried.

6 Layer RC and stage margins
----------------------------

flow/rc_fit.py was run on the extraction of signoff_third in a scratch
checkout, to measure the table in use, which was fitted on the first pass
(rc_fit_first). Its table and record were not committed, so the flow keeps
that fit. The estimated wire capacitance of the 16,920 nets over 50 um
against extraction, layer by layer::

    Layer   In use fF/um  Fitted fF/um  Total %  Mean %  Mean abs %  Nets
    Metal2  0.1142        0.1147        -0.4     +21.5   35.7        14920
    Metal3  0.1480        0.1480        -0.0     +18.2   29.7        16106
    Metal4  0.1404        0.1414        -0.7     +43.8   56.8        5059
    Metal5  0.1630        0.1684        -3.2     +46.9   66.2        2798

The totals agree within 3.2% on every layer. The mean of the per-net ratios
lies 18 to 47% high, because a short net's capacitance depends on its
neighbours (coupling), which no per-layer value can follow.
-

runs/stage_margins.rst gives the margins from the endpoint slacks of
signoff_third, with scan and test enables left out: 2.03 ns at placement,
1.70 ns after the tree and 0.94 ns at global route. No run has used them yet,
so flow/stage_margins.tcl still holds zeros. The losses of the
next_value paths between global route and extraction set the global-route
margin.

7 Own checks and bad inputs
---------------------------

In signoff_third every own check ran on the final layout, and every bad
input failed as it must at full size::

    clock_slew failed the clock without its tree, as it must   (872 pins over 0.5 ns)
    insertion failed late SRAM clocks, as it must               (14 findings)
    check_floorplan failed the routed TopMetal2 wire, as it must
    PASS  floorplan-final   PASS  scan-shift   PASS  xcheck

The clock slew and insertion checks fail on the real layout, as described in
section 5. On the layout of signoff_fifth the same scripts were run by hand:
floorplan and scan shift (all 8 chains, 2,699 cycles, broken chains 2 and 5
failing as they must) passed, clock slew read 0.519 ns at the same pin, and
the same three SRAM leads missed (0.487, 0.925 and 0.665 ns).

8 Sign-off
----------

make signoff of signoff_third ended with its own pending list, that of the
first pass::

    SIGNOFF FAIL derby_dmap (not signed off): 23 passed; failed: routing, antenna,
    lvs, parasitics, slack, electrical
    fail pending/opens: nothing fails under the pending row derby_dmap:routing:opens: remove the row
    fail setup/func/slow_1p08V_125C: -0.81787 ns (at least 0), u_octave.u_terms.selected_count[16]$_DFF_P_/Q
         to u_octave.u_terms.next_value[29]$_SDFF_PP0_/D; 3 of 19193 endpoints miss, by 1.199 ns in all
    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_tie.g_origin[6].u_origin_gate.u_gate/GATE 1.215 ns

With the pending list of commit 2c27b82, the same GDS gave::

    SIGNOFF OPEN derby_dmap (not signed off): 27 passed; open: slack, electrical

The GDS of signoff_fifth, under the pending list of commit c0d68e5, with
``--record``::

    SIGNOFF OPEN derby_dmap (not signed off): 27 passed; open: slack, electrical
    fail setup/func/slow_1p08V_125C: -0.6175 ns (at least 0), u_octave.u_terms.selected_count[16]$_DFF_P_/Q
         to u_octave.u_terms.next_value[29]$_SDFF_PP0_/D; 3 of 19193 endpoints miss, by 0.8859 ns in all
    PASS  drc          3 of 3 items passed, 2332 s

The figures of both runs, from sign-off's report:

=============================== ============== ==============
Figure                          signoff_third  signoff_fifth
=============================== ============== ==============
Setup, func, slow               -0.818 ns      -0.618 ns
Setup TNS, func, slow           -1.199 ns      -0.886 ns
Setup, func, typical             +2.835 ns      +2.915 ns
Setup, func, fast                +3.323 ns      +3.323 ns
Setup, shift, slow               +7.423 ns      +7.423 ns
Hold, func, fast                 +0.069 ns      +0.069 ns
Hold, func, slow                 +0.196 ns      +0.196 ns
Placed cells                     53,506         53,509
Cell area                        1,140,425 um2  1,140,517 um2
Utilization with the SRAMs       57.9%          57.9%
Wire length                      4.318 m        4.317 m
Power at typical, workload       85.47 mW       85.47 mW
Static IR drop                   0.055%         0.055%
DRC markers                      0              0
=============================== ============== ==============
