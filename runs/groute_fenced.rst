.. ============================================================================
.. groute_fenced.rst : first global route of the fenced floorplan
.. ============================================================================

Global route of the fenced floorplan
====================================

``make route`` at commit 4a64f54 rebuilt placement and the clock tree on the
fenced 235 um octave channel (the tie nets renamed) and started global
routing with the stage's layer adjustments of 0.65 on Metal2, 0.50 on Metal3
and 0.15 on Metal4 and Metal5. The router's resource table::

    Layer     Direction    Resources     Resources    Reduction (%)
    Metal2     Vertical       698584        230721          66.97%
    Metal3     Horizontal     934194        447264          52.12%
    Metal4     Vertical       703273        561397          20.17%
    Metal5     Horizontal     945311        775169          18.00%

The router ran six rounds of 30 extra congestion iterations, each ending
with ``GRT-0273`` (non-default rules dropped from a clock net to reduce
congestion) and a new round, for 28 minutes without reaching zero overflow,
and the run was stopped. No congestion report was written, because the
router had not returned.

Diagnosis
---------

With the stock adjustments Metal2 keeps a third of its tracks and Metal3
under half, on a block whose vertical demand already met the lower octave
row. The same adjustments had failed on the unfenced floorplan too (run
groute_octave_row), while 0.3 and 0.15 left only local overflow there. The
next run judges lower adjustments (0.45, 0.35, 0.10, 0.10) at global route
alone, with congestion allowed so that the map is written.

========================  ==========  ==========
Figure                    Before      This run
========================  ==========  ==========
Channel                   140 um      235 um, fenced
Nets across lower row     1,483       261
Global route              18,491      not converged after 6 x 30
                          overflow    iterations
========================  ==========  ==========

Detailed routing was not started.

Follow-up run
-------------

A global route alone on the same clock-tree database, with adjustments of
0.45 on Metal2, 0.35 on Metal3 and 0.10 on Metal4 and Metal5, finished in
74 seconds with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          368726        145669           39.51%             0 /  0 /  0
    Metal3          597226        258135           43.22%             0 /  0 /  0
    Metal4          605904         79291           13.09%             0 /  0 /  0
    Metal5          832016        143068           17.20%             0 /  0 /  0
    Total          2403872        626163           26.05%             0 /  0 /  0

    [INFO GRT-0018] Total wirelength: 5667271 um
    [INFO GRT-0014] Routed nets: 54190

The route stage now uses these adjustments. Whether detailed routing closes
at them is for the next run to show.

Route stage with the new adjustments
------------------------------------

``make route`` at commit eb660d9 rebuilt the clock tree and ran the route
stage. Global routing again finished with no overflow (26.07% usage). The
stage then stopped in the repair on global-route parasitics:
``repair_design`` inserted 54 buffers on 27 nets (26 slew violations and one
capacitance violation), and the following detailed placement could not place
two of them::

    [INFO DPL-0035]  wire41019
    [INFO DPL-0035]  wire41021
    [ERROR DPL-0036] Detailed placement failed.

These are long-wire buffers, which ``repair_design`` drops on the wire's
path, and the path of a net that crosses an SRAM row has no free row near
it. The next run must move such buffers to the nearest legal rows before
legalization, as ``adopt_fenced_cells`` already does for the octave fence.
Detailed routing was not started.

Before that repair the stage reported, on global-route parasitics::

    worst slack max -2.54
    worst slack min -0.69

against -0.02 ns and +0.07 ns after the clock tree on placement parasitics.
The 2.5 ns loss between the two estimates is the largest open timing item.
A separate timing session on the zero-overflow global route of the
follow-up run (before any repair) read the endpoints::

    u_reg_file.access_rdata[31]$_DFFE_PP_/D   10.51   13.88   -3.37 (VIOLATED)
    u_reg_file.access_rdata[16]$_DFFE_PP_/D   10.50   13.27   -2.76 (VIOLATED)
    u_tie.tie_value[47]$_SDFF_PP0_/D          10.35   11.69   -1.34 (VIOLATED)
    u_octave.u_terms.next_value[30]$_SDFF_PP0_/D  10.76  11.70  -0.94 (VIOLATED)

The worst path runs from the bridge's held address through the register
file's read multiplexer, where one sg13g2_a22oi_1 drives 0.22 pF across the
die with 2.88 ns of transition::

    1  0.22  2.88  2.78  11.22 ^ u_reg_file._1756_/Y (sg13g2_a22oi_1)

That net is not yet repaired at this point, so part of the loss is the
missing buffering, which the stage's repair_design adds. The read
multiplexer gathers per-client values, octave words and term counts from the
whole die in one cycle, so the RTL should register its sources near them
before the final selection. The per-layer RC used at placement has not yet
been fitted to extraction.
