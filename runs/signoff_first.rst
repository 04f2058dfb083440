First whole sign-off run
========================

Run signoff_first: make signoff built every stage in a fresh clone (started
at commit 558438d, whose ECO stage stopped, and continued at commit 96c3990,
which changed only the ECO stage) to the GDS; signoff run judged that GDS
with the configuration of commit 96c3990 (build/signoff_whole). The layout
picture is runs/layout.png.

Verdict and checks
------------------

::

    SIGNOFF FAIL derby_dmap (not signed off): 22 passed; failed: rtl, structure,
    routing, antenna, lvs, parasitics, electrical, record; not applicable:
    frozen, rebuilt, levels, faults
    figures: bench_cycles=17654 bench_update_interval_cycles=12
    bench_slot_to_fw_cycles=5 synth_cells=46456 die_area_um2=4.1212e+06
    core_area_um2=4.0326e+06 cell_area_um2=1.1452e+06 wire_length_um=4.4207e+06
    power_mw=84.533 period_ns=8.695 setup_slack_ns=0.052168
    hold_slack_ns=0.093208

Passed: lock, design, size, bench, placement, crossings, equiv, grid,
coverage, slack, corners, macros, power, clocks, constrained, exceptions,
sdc, ir, gatesim, mutants, drc, goals.

Failures, as sign-off reported them::

    FAIL  structure    fail unread_input: 44 unread inputs not listed under
          [[allow]] what = "unread_input": dfr_data[16], dfr_data[17], ...
    FAIL  antenna      fail nets: 59 nets break an antenna rule: net36135 on
          Metal3 at hold37114/A (ratio 288.35, at most 200.00), ...
    FAIL  parasitics   51 of 54636 loaded nets have no or partial parasitics
    FAIL  electrical   slew/func/slow_1p08V_125C: 39 pins over; worst
          u_octave._6544_/A 1.507 ns (at most 1.2); capacitance: 12 pins over;
          worst u_octave.u_octave_sram_4.u_macro/A_DOUT[2] 99.76 fF (at most 64)
    FAIL  routing      fail opens: 51 of 54872 signal nets open: net31500
          (ANTENNA_72/A on Metal1 ... does not reach output27417/A), ...
    FAIL  lvs          fail opens: 51 opens: slot_client[3] is in 4 pieces, the
          smallest with ANTENNA_45/A ...
    FAIL  rtl          4 of 76 outputs differ (ref_slot[3:0]); 200 of 9157
          registers' next states differ; 16 of 2440 macro inputs differ
          note: 78 registers of the RTL have no partner ...

The structure miss was the reserved bits 59 to 16 of dfr_data; listed under
[[allow]] in commit 0091df2, the check passes on the same netlist. The
opens, the partial parasitics and the lvs miss are one fault: the route
stage's diodes had no global-route guides and stayed unwired. The record
check failed because runs/signoff.csv did not exist yet.

Timing
------

Worst slacks on sign-off's extraction (setup at slow, hold at fast, func
mode unless named)::

    setup/func/slow   +0.052 ns  u_octave.u_terms.read_select[7] to read_value[0]
    hold/func/fast    +0.093 ns  scan_in[7] to address_in[2] SCD
    hold/func/slow    +0.278 ns  u_capture.write_value[7] to capture SRAM 1 A_DIN[7]
    setup/shift/slow  +7.430 ns

Own checks
----------

The scan shift simulation passed all eight chains of the final netlist; the
floorplan check passed after a fix for routed wires (commit b78c699); the clock slew
check failed at two SRAM clock buffer inputs (0.548 and 0.520 ns at slow) and
the insertion check at 147 clk_core sinks (to 2.883 ns) and the SRAM clock
leads (0.81 to 1.31 ns). The README lists them with their rows.

IR and power
------------

Static drop 0.047% on VDD (0.561 mV at clkbuf_5_12_0_clk_core_regs) and
0.046% on VSS, fed at 341 and 352 points. Power 84.5 mW at typical on the
workload run: internal 61.1, switching 23.5, leakage 0.02 mW; clock 14.3,
sequential 34.9, combinational 19.9, SRAMs 15.4 mW.

Recorded run
------------

The same GDS judged again with --record under the configuration and pending
list of commit c49d7d7::

    SIGNOFF OPEN derby_dmap (not signed off): 23 passed; open: rtl, routing,
    antenna, lvs, parasitics, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

Its figures are in runs/signoff.csv.
