Register read paths and rebuffer chains
=======================================

These runs followed the global-route failures of run route_fenced (WNS
-2.23 ns, worst paths into the register file's access_rdata) back to the RTL
and to the setup repair. Slacks are at the slow corner.

Register file read multiplexer
------------------------------

Run route_fenced read its worst endpoints through the read multiplexer, from
the bridge's held address to access_rdata. The first RTL change registered
the selection at the start of the access and sampled per-client values
locally (commit cdef9ba). After the clock tree on placement parasitics the
path still held +0.003 ns only, and the report showed why::

    u_reg_file.read_index[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)  0.689  3.122
    fanout34110/X (sg13g2_buf_2)                             0.442  3.564
    fanout34109/X (sg13g2_buf_2)                             0.484  4.047
    ...
    u_reg_file._1615_/Y (sg13g2_nand3_1)                     1.125  9.847

The encoded four-bit index fanned out across the die to every source before
it was decoded, 3.5 ns of buffers. The selections are now one-hot registers
(16 for the global and per-client words, 6 for the octave words), so each bit
gates its own source where it stands.

Rebuffer chains
---------------

The worst path after the clock tree (-0.44 ns, u_correlator.product_i[10])
carried a chain of 30 single-fanout sg13g2_buf_2 cells named rebuffer*, each
on its own two-pin net, 3.3 ns in all::

    rebuffer38276/X (sg13g2_buf_2)   0.166   7.120
    rebuffer38275/X (sg13g2_buf_2)   0.108   7.228
    ...
    rebuffer38122/X (sg13g2_buf_2)   0.112  10.449

Counting cells whose input or output net joins another rebuffer cell alone:

=================  ========  =======
Database           rebuffer  chained
=================  ========  =======
detail_place.odb   462       226
cts.odb            881       407
=================  ========  =======

Setup repair now takes the chained cells out and repairs once more without
buffering (repair_setup in flow/procs.tcl). In detailed placement of the next
run that removed 147 cells, and the stage's WNS went from -0.128 ns to
-0.032 ns.

Term counters
-------------

With those two fixed, the worst placed endpoints (ideal clocks) were the
TDEV term counters' next_value, -0.45 ns: a 32-to-1 selection of 32-bit counts
and the saturating increment in one cycle. The selected count is now
registered before the add, and the host read registers its level as a
one-hot selection (25 read_value endpoints were within 0.6 ns).

Global route after these changes
--------------------------------

Run groute_readpath (commit 63d8ce8) reached zero overflow and read WNS
-0.90 ns before repair and -0.72 ns, TNS -21.4 ns and hold -0.06 ns after it,
against -2.23 ns, -86.2 ns and -0.47 ns in run route_fenced. No register file
path failed; the 88 failing endpoints were::

     42 u_correlator.write_q[]
     15 u_correlator.product_i[]
     11 u_correlator.product_q[]
     10 u_tie.tie_value[]
      4 u_ingress.g_count[].count[]
      4 u_correlator.write_i[]
      2 u_octave.u_schedule.plan_level[]

The correlator's products and saturating sums each filled a cycle with a
long wire in front (samples from the TIE unit) or behind (the write-back to
the banks), and tie_value added the DPLL's step and two registers in one
carry-save sum. The correlator gained an input stage and a sum stage, and TIE
forms base less reference less origin a stage earlier (commit 3693ad0). In
this run the second setup pass after removing chained rebuffer cells made
WNS worse (-0.45 to -0.62 ns): at global route the chains included repeaters
on long wires, so cells now count as chained only within 25 um of each other.

Global route of the pipelined correlator and TIE
------------------------------------------------

Run groute_pipelined (commit 5f7252e; partial products, clock leaf splits by
cloned buffers) read, at the slow corner for setup and the fast one for hold:

=============================  =========  ========  =========
Step                           WNS ns     TNS ns    Hold ns
=============================  =========  ========  =========
After the clock tree           -0.01      -0.01     +0.10
Global route, before repair    -2.27                -0.70
Global route, after repair     -0.25      -1.33     -0.09
=============================  =========  ========  =========

clk_core reached its registers at 1.97 to 2.51 ns after the tree (placement
parasitics), inside the 2.7 ns limit; the cloned leaf buffers took the octave
host-read registers from 2.77 ns back into the spread. Seventeen endpoints
failed setup, led by a term read (u_octave.u_terms.read_value[0], -0.25 ns)
and u_tie.base_less_origin (-0.22 ns). The hold misses ran from the gated
term counters to their ungated readers at the fast corner (-0.09 ns), where
the gated branch arrives late. With zero overflow and setup within 3% of the
period, detailed routing started from this database; the remaining misses
are left to the extracted timing and the ECO stage.
