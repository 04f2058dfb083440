.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

===========================
Derby-DMAP design review
===========================

The plan was reviewed before design work by reading only the requirements and
the plan, and again later on the same terms. Each fault below was shown with a
concrete failing case. The table gives the case, its severity, the fix that
the specification now carries, and the test or run that covers it. Testbench
runs are named by their ``+test`` argument.

1 Findings
==========

The findings are listed below in the order they were raised.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - Levels above 0 took raw TIE samples, so a 10 ns step reached levels 0
       and 2 but not 1 or 3, MTIE fell as the window grew and TDEV of white
       phase noise did not fall with level.
     - high
     - Cascade: each level pairs two inputs into a block and passes its
       average and extremes up. Input slots in words 0 to 2, statistics in
       words 3 to 5.
     - ``octave``: entries against the model, MTIE never falls with level,
       TDEV of white phase noise falls level by level.
   * - 2
     - The odd-frame level 1 + ctz(n) was undefined at n = 0 and reached 32
       at n = 2^31, wrapping into level 0.
     - high
     - No update at n = 0, levels 0 to 31, host-loadable frame counter.
     - ``wrap``: counter loaded just before the wrap, against the model.
   * - 3
     - A core reset just after the core raised its acknowledge cleared the
       held read data, so the host got ``reg_ack`` without ``reg_err`` and
       data 0. A register reset during a request cleared the held address
       while the core sampled it.
     - high
     - Held request and response words have no reset. Only levels,
       synchronizers and bridge state are reset. The outcome of an access
       overtaken by either reset is specified.
     - ``reset_sweep``: each reset alone and both together, at the minimum
       length, in every cycle of a bridge transfer, from a random start.
   * - 4
     - An octave clear writes entry k in cycle k while a host read of another
       entry can reach the same port in that cycle.
     - medium
     - Octave reads during a clear complete with ``reg_err``, and
       ``STATUS.OCT_CLEARING`` shows the clear.
     - ``clear_read``: reads during a clear and just after it ends.
   * - 5
     - In shift mode the reset synchronizers are bypassed, so the raw resets
       reach the flops and a crossing check with only a synchronizer scheme
       fails.
     - high
     - Mode ``shift`` holds both reset ports inactive by case analysis. Reset
       crossings are listed for ``func`` only.
     - Sign-off crossings and constraints checks in both modes.
   * - 6
     - With a client's records stopped the word clamps and the integrator
       keeps falling until it wraps, so the word jumps from one limit to the
       other.
     - medium
     - The integrator saturates, and holds while the word is clamped in its
       direction.
     - ``recovery``: loss of records and recovery, against the model.
   * - 7
     - TIE carried the constant offset between the NCO and timebase phase
       origins, which leaked into I and Q up to 100 times the tone's signal,
       and I and Q were read over arbitrary windows.
     - high
     - Per-client TIE origin loaded after a start. Start and stop take effect
       at tone-phase wraps, so I and Q cover whole periods and are stable once
       stopped.
     - ``tone``: a tone of known amplitude and phase on a client with a large
       initial offset, recovered within the model's tolerance.
   * - 8
     - The fields that feed the TDEV term needed more than one stacked macro
       pair, so the chain crossed columns 725 to 1,450 um apart.
     - medium
     - Field map with widths (9 x 16 bits plus a 48-bit accumulator), input
       slots in the top row, statistics in the bottom row, read-to-write
       depth under 12 cycles.
     - Placed timing of the octave channel at the slow corner.
   * - 9
     - ``ref_slot`` had no turnaround or output budget, so a timebase one
       cycle late would pair every TIE with another client's reference.
     - medium
     - Turnaround of two cycles and an output budget of 4.3 ns.
     - ``workload``: the timebase model follows ``ref_slot`` and TIE is
       checked per client. The constraints time ``ref_slot``.
   * - 10
     - Only eight SRAM clock pins were led, but there are 14, so the write
       ports' data and mask hold missed by about 0.6 ns on about 440 pins.
     - medium
     - All 14 clock pins lead their flops by 0.7 to 0.8 ns at the slow corner.
     - Clock tree report of SRAM clock arrivals, and hold at slow and fast
       after routing.
   * - 11
     - The block's grid used the whole 3% drop from assumed feed points,
       leaving nothing for the chip's mesh above them.
     - medium
     - Grid designed for 2% from feed points every 150 um, and the chip is
       given 1%.
     - Sign-off static drop with those feed points as sources.
   * - 12
     - A clock gate driving 8 flops gives 0.19 ns of slew at the typical
       corner, over the 150 ps held at register clock pins.
     - high
     - Leaves built to about 0.2 ns at slow, and clock gates drive a buffer.
     - Sign-off clocks check and the project's clock slew script.
   * - 13
     - No logic between pin and flop left no room for a port buffer or hold
       cells.
     - medium
     - No functional logic between pin and flop. A port buffer and hold cells
       may stand there.
     - Sign-off electrical check and fast-corner hold.
   * - 14
     - The frame counter value alone cannot decide block validity: the same
       value marks an empty first block after a clear and a real one after a
       wrap. Level 31 has one slot per wrap, so no counter bit separates its
       two inputs, and level 30 never completes a valid block.
     - high
     - A 33-bit frame counter whose top bit pairs level 31, and validity
       flags and valid-block counts per level, shared by all clients and
       cleared by the memory clear.
     - ``wrap`` and ``octave``: entries and term counts against the model
       after a clear and across the wrap.
   * - 15
     - A request still high when the core leaves reset passed through a
       synchronizer that reset to 0, so the edge detector saw a rising edge
       and performed a write that the bridge had reported with ``reg_err``.
     - high
     - The request synchronizer resets to 1 as well as the edge detector.
     - ``reset_sweep``: core reset in every cycle of a write and requests up
       to 140 ns after the reset ends, with the register read back. Note that
       the case cannot be reached with resets of legal length, because the
       register side raises a request only once it sees the core running, so
       a copy with the old synchronizer reset passes too.
   * - 16
     - A host octave read in a free port-A cycle could read an entry that
       port B writes back in the same cycle.
     - medium
     - The host read also waits until neither port-B write address equals
       its entry.
     - The X-check script's port collision monitor, which fails on a copy
       without the address compare. The ``octave`` run cannot show it,
       because the kit's two-port model returns the old word on a same-cycle
       read.
   * - 17
     - The 48-bit TDEV accumulator wraps silently: at full scale level 0
       overflows in 9.1 ms.
     - medium
     - The accumulator saturates, all ones meaning overflow, and the
       worst-case time to overflow per level is specified.
     - A proof on the unit (``make formal``) that the accumulator clamps at
       all ones, with the clamp covered, which fails on a mutated bound. A
       testbench run long enough to saturate level 0 takes 786,432 cycles,
       beyond the testbench's time budget.
   * - 18
     - Only the stop was aligned to a tone wrap. A start at tone phase 90
       degrees left the origin's offset in I and Q, 0.25 dB and 0.8 degrees
       off.
     - medium
     - ``MEAS_START`` clears I and Q and accumulation begins at the next
       tone-phase wrap.
     - ``tone``: start at 90 degrees and stop 10.75 periods later.

2 Clock tree across the octave rows
===================================

The change of the specification's clock tree section to two trees joined by
one planned crossing (section 10) was reviewed on the same terms, from the
requirements, the plan and the specification alone, before the new tree had
been routed. Every case below was worked out from the specification's
geometry, the kit's views and the figures of the previous tree, not measured
on a layout. The cover column says what the flow now does about each case
and which ones stay open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 19
     - Aligning the two trees' median registers can leave the channel's
       latest sink over the insertion limit: a spread of 0.35 to 0.45 ns
       above a 2.213 ns median and the 0.196 ns shift to extraction seen
       on the previous tree give about 2.81 ns against 2.7.
     - high
     - The main tree is delayed to the channel's median only while its
       latest register stays ahead of the channel's, and the latest sink is
       a stage target of its own.
     - Clock tree and global route stages report the latest sink against
       ``flow/clock_targets.tcl``; the insertion check on the extracted
       layout.
   * - 20
     - With taps only in the channel, the farthest octave SRAM pair, about
       1.1 mm from the gap, leads its registers by about 0.4 ns.
     - high
     - The crossing itself may be tapped above the row, and it and the
       repeater's net may feed every octave SRAM.
     - The clock tree stage's lead table and the insertion check. Open
       until an extracted layout shows all 14 leads in 0.70 to 0.80 ns.
   * - 21
     - The crossing's feed is not defined: it could sit below a clock gate,
       behind an inverter, or load a finished main net.
     - medium
     - The feed is the root buffer's net or a trunk net reached from the
       port through buffers alone (no gate, no inverter), with a free load.
       Gated branches in the channel are fed only from nets reached from
       ``octave_clock`` through buffers alone.
     - The clock tree stage's log names the feed, and the stage stops where
       the clock gates behind other gates differ from those before the tree
       (12 term counter gates behind the host gate in run planned_tree,
       before that check existed).
   * - 22
     - The strips beside the rows and any channel area outside the fence
       belong to neither tree, and "both sides" is undefined at the row
       ends.
     - medium
     - The side of a pin is set by the south row's centre line across the
       whole core, and tree membership by the octave fence group.
     - The crossing count of both stages. The strips themselves are not
       blocked: open.
   * - 23
     - The crossing net shares the 40 um gap with every signal between the
       middle band and the octave engine, and nothing checks its route.
     - medium
     - The entry and repeater are fixed in place before the tree is built.
     - Not covered: the routed length of the crossing net is not checked
       yet.
   * - 24
     - The one-crossing rule is checked only at the tree stage and only on
       pins, so later repairs or a route over the north row could bring a
       crossing back.
     - medium
     - The global route stage applies the same count before detailed
       routing.
     - Both stages. Routes and the ECO are not checked: open.
   * - 25
     - The median is not the right criterion for the paths between the
       trees, and no corner, derate or tolerance is given.
     - medium
     - Balance is judged on the medians at the slow corner with the
       constraints' derates, and the stage's log gives what is left.
     - Setup and hold of every path at sign-off. No window on the
       interface registers: open.
   * - 26
     - "Targets tightened by the shift to extraction" has no value for a
       tree that has never been extracted.
     - medium
     - ``flow/clock_targets.tcl`` holds starting values, derived in the
       flow document, to be refitted from the first extracted build.
     - The targets file and its derivation. Refitted on run release_1_1,
       the first extracted build of the planned tree, with the SRAM leads
       aimed by macro kind; a tree built on the fitted aims has been
       through global route and detailed routing in trial lead_aims, and
       no full run has used them.
   * - 27
     - "The gap nearest the channel sinks' centre" is nearly a tie for
       centred rows.
     - low
     - None: on this floorplan the sinks' centre (x = 1,251 um) lies 100 um
       nearer the east gap.
     - The clock tree stage's log names the gap and the centre.
   * - 28
     - On-chip variation on the unshared clock paths between the trees is
       not budgeted (about 0.14 ns at slow).
     - low
     - None beyond the derates of the constraints.
     - Setup and hold at sign-off. Open.
   * - 29
     - Scan chains can hop between the trees many times, each hop a
       hold-critical shift path through the gap.
     - low
     - None.
     - Shift-mode hold at sign-off and the scan shift simulation. Open.

3 Gate trunk in the octave channel
==================================

The change of the specification's clock tree section (section 10) that feeds
late gated branches of the channel from earlier channel nets, or from a gate
trunk on ``octave_clock_cross``, was reviewed on the same terms, from the
requirements, the plan, the specification and the part of the clock tree
stage that builds the trunk. Every case below was worked out from that code,
the kit's views and the flow's fitted wire RC, not measured on a layout. The
cover column says what the flow does now and which cases stay open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 30
     - A late gate is moved to the net whose predicted arrival misses its
       target least, among nets at least 0.02 ns earlier than its own, but
       that miss is never compared with the gate's present excess and has no
       lower bound. A gate 0.06 ns late whose only such net is two
       ``sg13g2_buf_8`` stages up (0.34 ns by the stage's own delay model) is
       moved, and its registers then end about 0.28 ns before the ungated
       ones, a skew that hold repair between them must absorb. The ungated
       registers' latest arrival is taken once, before the moved gates and
       the trunk load their nets, and the gates are not measured again after
       the balancing, the SRAM lead search and repair.
     - medium
     - A move is kept only where its predicted miss is at least 0.02 ns
       smaller than the gate's present excess. No window holds each gate's
       excess at the end of the stage: open.
     - The stage's log gives each gate's latest register after the trunk;
       the latest sink target bounds the late side. Hold in both modes at
       sign-off.
   * - 31
     - The SRAM lead search takes as a tap every buffer reached from the port
       through buffers alone, which now includes ``octave_gate_trunk`` and
       every ``octave_gate_feed`` buffer, and only ``octave_clock_cross`` and
       ``octave_clock`` are held to a free load. A feed net that already
       drives 8 gates can be given an SRAM branch as its ninth load, over the
       fanout limit of 8, and the branch delays those gates after their feed
       was chosen.
     - medium
     - Every tap of the SRAM lead search must have a free load.
     - The stage stops where a clock net has more than 8 loads; the fanout
       check at sign-off.
   * - 32
     - The trunk net runs unbuffered from beside the repeater to every group,
       with no length or slew rule, while the SRAM branches of the same stage
       get a repeater beyond 800 um. The gates left for the trunk are those
       that no earlier net with a free load reaches within 600 um, so they
       tend to lie far from the repeater, and the channel reaches at least as
       far as the farthest octave SRAM pair, about 1.1 mm from the gap
       (finding 20). With the flow's slow-corner clock wire RC (1.52 ohm and
       0.149 fF per um) such a branch has 1.7 kohm and 0.16 pF, whose own
       transition at the far end is about 0.25 ns (0.9 RC), over half the
       stage's 0.40 ns slew target before the driver and the other branches
       add theirs. A gate may also be hung on any channel net up to 600 um
       from its driver, leaf nets driven by ``sg13g2_buf_4`` included, and the
       400 um span held on leaf nets no longer applies once a gate is on the
       net.
     - medium
     - A gate is no longer hung on a net that drives registers. The trunk is
       not repeated beyond 800 um: open.
     - The worst clock slew against the 0.40 ns target at the tree stage,
       enforced at global route, and the project's slew script on the final
       layout.
   * - 33
     - A channel buffer whose every load was moved to another net is left
       driving nothing, unless the SRAM lead search later takes its net as a
       tap. The tree builder clusters the gates in fours, so a cluster whose
       gates are all late loses every load, and its buffer stays in the
       layout, loading its parent net and serving no function. Only unused
       trunk feeds are taken out.
     - medium
     - Clock buffers left without loads after the feed passes are taken
       out, from the leaves up, and the stage's log counts them.
     - The count in the stage's log. No check on the final layout counts
       clock buffers without loads: open.
   * - 34
     - Where the channel is the later, the delay stages stand between the
       root buffer and the main tree, so the trees share only the port and
       the root buffer, and about 2 ns of each tree is unshared. The 5%
       derates then cost about 0.2 ns on every setup and hold path between
       the trees, not the 0.14 ns of finding 28. The trunk also moves the
       common point of a gated branch and the ungated channel registers back
       to the crossing, so the repeater and the levels above the gate's old
       feed are derated on both sides.
     - low
     - None beyond the derates of the constraints, which hold repair works
       with.
     - Setup and hold of every path at sign-off. Open.
   * - 35
     - Section 10 now disagrees with the code in three places. The channel
       tree row says that every sink in the octave fence is fed by
       ``octave_clock``, but gates on the trunk are fed from
       ``octave_clock_cross``. The text says that a late gate is fed from an
       earlier net, but the code moves it only where a net within 600 um with
       a free load is predicted at least 0.02 ns earlier, and otherwise leaves
       it late. The table gives the trunk one ``sg13g2_buf_8`` per group, but
       gates may also be hung straight on ``octave_gate_trunk_net``, and a
       feed that no gate takes, or the whole trunk, is removed.
     - low
     - Section 10 now gives the reach, the free load, the 0.02 ns gain and
       the removal of buffers left without loads, and its channel tree row
       names the trunk.
     - None needed beyond the text.
