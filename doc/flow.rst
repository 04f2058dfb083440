.. ============================================================================
.. flow.rst : implementation flow, stages, settings and run costs
.. ============================================================================

====================================
Derby-DMAP implementation flow
====================================

1 Flow
======

Derby-DMAP is built from its RTL to a GDS by the team's own flow for IHP
SG13G2. Yosys synthesizes the block and OpenROAD implements it, one Tcl script
per stage, and make runs the stages in order. Every stage reads the database
that the stage before it saved and saves one of its own in the build folder
(``build/flow`` by default, set by ``FLOW_DIR``). The hand-off views are
written after the finish stage by ``make views``, which also checks them
(section 4.14). The kit is read at run time from ``$PDK_ROOT/ihp-sg13g2`` and
the platform files from ``$FLOW_HOME/platforms/ihp-sg13g2``, and nothing of
either is copied into the repository.

The stages, their scripts and the files that each one reads and saves are
listed below. Every path under ``FLOW_DIR`` is given relative to it.

==============  =========================  ==========================  ==============================================
Stage           Script                     Reads                       Saves
==============  =========================  ==========================  ==============================================
tech            flow/tech_setup.tcl        kit Liberty, platform       tech/cells.tcl, tech/lists.txt, one list a file
                                           config.mk
synth           flow/synth.tcl             design.json, RTL,           synth.v
                                           tech/cells.tcl
scan            flow/scan.tcl              synth.v                     scan.odb, scan.v
floorplan       flow/floorplan.tcl         scan.odb                    floorplan.odb
macro_place     flow/macro_place.tcl       floorplan.odb               macro_place.odb
pin_place       flow/pin_place.tcl         macro_place.odb             pin_place.odb
power_grid      flow/power_grid.tcl        pin_place.odb               power_grid.odb, reports/power_sources.toml
global_place    flow/global_place.tcl      power_grid.odb, SDC         global_place.odb, scan_chains.txt
detail_place    flow/detail_place.tcl      global_place.odb, SDC       detail_place.odb
cts             flow/cts.tcl               detail_place.odb, SDC       cts.odb
groute          flow/groute.tcl            cts.odb, SDC                groute.odb, route.guide,
                                                                       reports/groute_wire_length.csv
route           flow/route.tcl             groute.odb, SDC             route.odb
eco             flow/eco.tcl               route.odb, SDC, SPEF        eco.odb
finish          flow/finish.tcl            eco.odb, SDC                final.odb, final.def, final.v, final.gds,
                                                                       extracted.spef, views/ LEF and SPEF,
                                                                       runs/layout.png
views           flow/views.tcl             final.odb, views/ SPEF,     views/ netlists, mode SDC, Liberty
                                           SDC                         models
==============  =========================  ==========================  ==============================================

Every OpenROAD stage sources flow/settings.tcl, which reads the tech lists,
sets 8 threads and defines the kit views. Every stage that reads a database
also sources the layer RC table flow/layer_rc.tcl and the stage margin table
flow/stage_margins.tcl. The views stage is the exception, as it times the
extracted parasitics without the two tables and runs on 2 threads. From global
placement on, the stages read ``constraints/func.sdc`` with
``constraints/flow.sdc``, and from detailed placement on they also source
flow/procs.tcl. Setup is timed at the slow corner (1.08 V, 125 C) and hold at
the slow and fast corners. The stages, the final report and sign-off all
time the kit's standard-cell Liberty files (section 3.1). The flow's SDC releases ``scan_en`` and ``test_mode``, so that
shift paths are repaired for hold with the functional ones.

Each stage writes its database under a temporary name and renames it once
complete, so an interrupted stage leaves no database behind. A stage that
fails stops make, and make shows the last 40 lines of its log from
``logs/STAGE.log``.

2 Reruns
========

2.1 Content hashes
------------------

make compares content, not dates. Every input of a stage is represented by a
hash file under ``hash/`` that is rewritten only when the input's md5 sum
changes, and the stage depends on those hash files. A fresh checkout with new
file dates therefore reruns nothing, and a stage reruns exactly when the
content of one of its inputs changes. The kit views and the platform's
``config.mk``, ``setRC.tcl`` and standard-cell Liberty files share one hash
(``hash/kit.md5``), on which every stage depends.

The inputs that each group of stages hashes are given below.

==========================  ======================================================================
Stages                      Inputs hashed
==========================  ======================================================================
tech                        flow/tech_setup.tcl, kit
synth                       flow/synth.tcl, design.json, every RTL file, tech/cells.tcl, kit
scan to power_grid          own script, previous database, flow/settings.tcl, tech/cells.tcl, kit
global_place to finish      as above, and constraints/\*.sdc, flow/procs.tcl, flow/layer_rc.tcl,
                            flow/stage_margins.tcl
views                       flow/views.tcl, final.odb, flow/settings.tcl, tech/cells.tcl,
                            constraints/\*.sdc, kit
==========================  ======================================================================

Because each stage hashes the database of the stage before it, a rerun
continues only as far as a saved database actually differs. This matters
most for the tech stage, whose script can change without changing
``tech/cells.tcl``. Nothing after it then runs again.

2.2 Where a rerun starts
------------------------

The first stage to run again after a change is given below.

=========================================================  ======================
Change                                                     Rerun starts at
=========================================================  ======================
Kit views, platform config.mk or setRC.tcl                 tech, then every stage
flow/tech_setup.tcl with a new tech/cells.tcl              tech, then synth
RTL, design.json or flow/synth.tcl                         synth
flow/settings.tcl                                          scan
A stage script                                             that stage
constraints/\*.sdc, flow/procs.tcl                         global_place
flow/layer_rc.tcl, flow/stage_margins.tcl                  global_place
=========================================================  ======================

The stages before global placement also source the two tables but time
nothing, so they do not hash them. ``make rc-fit`` and ``make margins``
rewrite the two committed tables from a finished run (section 5.4 and 5.5),
and the next build therefore starts again at global placement.
``make rc-check`` and ``make margins-check`` rewrite only the records
(``runs/rc_fit.rst``, ``runs/stage_margins.rst``) and leave the tables, so
they start no rerun.

The power grid's feed points are copied to ``signoff/derby_dmap.power.toml``
whenever ``power_grid.odb`` changes, because sign-off reads them from there.

3 Technology set-up
===================

The tech stage builds its lists from the installed kit at build time. It
only removes cells from use or tightens limits against the kit, and it stops
where a named cell is missing or a limit would not be tighter than the kit's
own. It reads the slow Liberty file
(``sg13g2_stdcell_slow_1p08V_125C.lib``, 84 cells) and the platform's
``DONT_USE_CELLS``, and writes ``tech/cells.tcl`` (the ``tech()`` array that
every stage sources), ``tech/lists.txt`` (the tables below) and one file per
list. The lists are:

- Cells kept from signal use. The weakest drive of every footprint with more
  than one drive, the delay cells, and the platform's own bars.
- Delay cells and two buffers left for hold repair. Hold repair releases the
  delay cells and bars the other buffers while it runs (flow/procs.tcl).
- Clock-tree buffers and inverters, drive 4, 8 and 16.
- Clock gates. Both are barred from signal use, and the RTL's clock gate
  wrapper instantiates ``sg13g2_slgcp_1`` itself.
- Tie cells and plain fill. The kit's decap cells are left out because they
  break rule M1.b.

The tables in this section are copied from ``tech/lists.txt``, which
flow/tech_setup.tcl generates from the installed kit. Where the kit changes,
the generated file is the reference.

The cells kept from signal use (``tech(dont_use)``, 30 cells) are listed
below.

====================  ============================
Cell                  Reason
====================  ============================
sg13g2_a21o_1         weakest of footprint a21o
sg13g2_a21oi_1        weakest of footprint a21oi
sg13g2_and2_1         weakest of footprint and2
sg13g2_and3_1         weakest of footprint and3
sg13g2_and4_1         weakest of footprint and4
sg13g2_buf_1          weakest of footprint buf
sg13g2_dfrbp_1        weakest of footprint dfrbp
sg13g2_dfrbp_2        platform DONT_USE_CELLS
sg13g2_dfrbpq_1       weakest of footprint dfrbpq
sg13g2_dlygate4sd1_1  delay cell, hold repair only
sg13g2_dlygate4sd2_1  delay cell, hold repair only
sg13g2_dlygate4sd3_1  delay cell, hold repair only
sg13g2_ebufn_2        weakest of footprint ebufn
sg13g2_einvn_2        weakest of footprint einvn
sg13g2_inv_1          weakest of footprint inv
sg13g2_lgcp_1         platform DONT_USE_CELLS
sg13g2_mux2_1         weakest of footprint mux2
sg13g2_nand2_1        weakest of footprint nand2
sg13g2_nand2b_1       weakest of footprint nand2b
sg13g2_nor2_1         weakest of footprint nor2
sg13g2_nor2b_1        weakest of footprint nor2b
sg13g2_nor3_1         weakest of footprint nor3
sg13g2_nor4_1         weakest of footprint nor4
sg13g2_or2_1          weakest of footprint or2
sg13g2_or3_1          weakest of footprint or3
sg13g2_or4_1          weakest of footprint or4
sg13g2_sdfrbp_1       weakest of footprint sdfrbp
sg13g2_sdfrbpq_1      weakest of footprint sdfrbpq
sg13g2_sighold        platform DONT_USE_CELLS
sg13g2_slgcp_1        platform DONT_USE_CELLS
====================  ============================

The cells left for hold repair (``tech(hold_cells)``) are listed below.

====================  ===========  ======================
Cell                  Footprint    Note
====================  ===========  ======================
sg13g2_dlygate4sd1_1  dlygate4sd1  barred from signal use
sg13g2_dlygate4sd2_1  dlygate4sd2  barred from signal use
sg13g2_dlygate4sd3_1  dlygate4sd3  barred from signal use
sg13g2_buf_2          buf
sg13g2_buf_4          buf
====================  ===========  ======================

The clock-tree buffers and inverters (``tech(clock_buffers)``,
``tech(clock_inverters)``) are listed below.

=============  =========  =====
Cell           Footprint  Drive
=============  =========  =====
sg13g2_buf_4   buf        4
sg13g2_buf_8   buf        8
sg13g2_buf_16  buf        16
sg13g2_inv_4   inv        4
sg13g2_inv_8   inv        8
sg13g2_inv_16  inv        16
=============  =========  =====

The clock gates (``tech(clock_gates)``) are listed below.

==============  =========  ======================
Cell            Footprint  Note
==============  =========  ======================
sg13g2_lgcp_1   lgcp       barred from signal use
sg13g2_slgcp_1  slgcp      barred from signal use
==============  =========  ======================

The tie and fill cells (``tech(tie_high)``, ``tech(tie_low)``,
``tech(fill_cells)``) are listed below.

=============  ==========  ===========
Cell           List        Note
=============  ==========  ===========
sg13g2_tiehi   tie_high    output L_HI
sg13g2_tielo   tie_low     output L_LO
sg13g2_fill_1  fill_cells
sg13g2_fill_2  fill_cells
sg13g2_fill_4  fill_cells
sg13g2_fill_8  fill_cells
=============  ==========  ===========

The limits tightened against the kit are given below. The kit's value is the
smallest ``max_transition`` of its slow Liberty file.

==========================  ======  =========  =====================================
Limit                       Set     Kit        Kit source
==========================  ======  =========  =====================================
max transition, every net   1.2 ns  2.5074 ns  default_max_transition, every pin
max transition, clock nets  0.5 ns  2.5074 ns  no clock limit, the pin limit applies
==========================  ======  =========  =====================================

The two limits are those of the Derby-DMAP block specification, section 7.
``constraints/block.sdc`` applies them to the timer, and the clock slew check
reads ``tech(clock_transition)``. The SDC's fanout limit of 8 equals the kit's
``default_max_fanout`` and tightens nothing, and the kit's
``default_max_capacitance`` of 0.3 pF is left as it is.

3.1 Library revisions
---------------------

The block is implemented and signed off on the standard-cell library that the
kit installs under ``$PDK_ROOT/ihp-sg13g2/libs.ref``, revision 0.1.4 (Liberty
dated 4 November 2025). The flow platform under
``$FLOW_HOME/platforms/ihp-sg13g2`` carries an older copy of the same library,
revision 0.1.3 (13 June 2025), and copies of some single-port SRAMs. Sign-off
takes the platform's cell Liberty and the platform's views of
``RM_IHPSG13_1P_512x64_c2_bm_bist`` unless told otherwise, so
``signoff/derby_dmap.toml`` names the kit's cell Liberty under each corner and
the kit's Liberty of that SRAM under its macro entry. Every stage, the final
report (section 4.13), the hand-off views and the own checks read the kit's
files.

The views of the two copies are compared below. Kit files are given under
``libs.ref`` and platform files under the platform folder. CORNER stands for
slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C, and for the SRAMs
fast_1p32V_m55C replaces the last. Identical means equal md5 sums.

=====================  =====================================================  ===================================  ==========================================
View                   Kit file                                               Platform file                        Comparison
=====================  =====================================================  ===================================  ==========================================
Cell Liberty           ``sg13g2_stdcell/lib/sg13g2_stdcell_CORNER.lib``       ``lib/sg13g2_stdcell_CORNER.lib``    differs, see below
Cell LEF               ``sg13g2_stdcell/lef/sg13g2_stdcell.lef``              ``lef/sg13g2_stdcell.lef``           BUSBITCHARS only (``[]`` against ``<>``)
Technology LEF         ``sg13g2_stdcell/lef/sg13g2_tech.lef``                 ``lef/sg13g2_tech.lef``              differs, see below
Cell GDS               ``sg13g2_stdcell/gds/sg13g2_stdcell.gds``              ``gds/sg13g2_stdcell.gds``           identical
Cell CDL               ``sg13g2_stdcell/cdl/sg13g2_stdcell.cdl``              ``cdl/sg13g2_stdcell.cdl``           device names in 74 of 84 cells; devices,
                                                                                                                   sizes and connections equal in all 84
Cell SPICE             ``sg13g2_stdcell/spice/sg13g2_stdcell.spice``          none                                 kit only
Cell Verilog           ``sg13g2_stdcell/verilog/sg13g2_stdcell.v``,           ``verilog/sg13g2_stdcell.v``         differs, see below
                       ``sg13g2_udp.v``
Extraction rules       ``../libs.tech/librelane/openrcx/``                    ``IHP_rcx_patterns.rules``           identical
                       ``IHP_rcx_patterns.rules``
1P SRAM LEF, CDL,      ``sg13g2_sram/lef``, ``cdl``, ``verilog``              ``lef``, ``cdl``, ``verilog``        identical
Verilog
1P SRAM Liberty        ``sg13g2_sram/lib/..._CORNER.lib``                     ``lib/..._CORNER.lib``               one ``max_capacitance`` written as the
                                                                                                                   string "6.4e-14" in the platform's copy,
                                                                                                                   0.064 pF in the kit's
1P SRAM GDS            ``sg13g2_sram/gds/...gds``                             ``gds/...gds``                       the kit's adds a prBoundary (189/4)
                                                                                                                   rectangle over the whole macro,
                                                                                                                   784.48 x 191.34 um; all else equal
2P SRAM, every view    ``sg13g2_sram/*/RM_IHPSG13_2P_512x32_c2_bm_bist*``     none                                 kit only
=====================  =====================================================  ===================================  ==========================================

The copy that each part of the project reads is given below. The stages
include synthesis, the tech stage and the final report, and the own checks
include the X-check and scan-shift scripts.

=====================  ==============================  ==============================  ==============================================
View                   Flow stages                     Hand-off views, own checks      Sign-off
=====================  ==============================  ==============================  ==============================================
Cell Liberty           kit                             kit                             kit, named per corner (platform by default)
1P SRAM Liberty        kit                             kit                             kit, named under the macro (platform by
                                                                                       default, read as 0.064 pF)
2P SRAM views          kit                             kit                             kit
Cell and technology    kit, held in the database       kit, from the database          the database for the routing checks; the
LEF                                                                                    platform's files for layer and cut resistance
1P SRAM LEF            kit                             kit                             platform (identical)
Cell and SRAM GDS      kit, streamed into final.gds    none                            final.gds; the 1P SRAM compared with the
                                                                                       platform's GDS
Cell CDL               none                            none                            platform, for LVS
Cell Verilog           none                            kit                             none; cells simulated from their Liberty
1P SRAM Verilog        none                            kit                             platform (identical)
Extraction rules       platform                        none                            kit (identical)
=====================  ==============================  ==============================  ==============================================

The two Liberty releases hold the same 84 cells with equal areas, pins,
functions, timing arcs and table indices. Their delay, transition and
constraint tables agree closely, but the pin capacitance differs in kind. The kit gives each pin a range from its lowest to its highest
capacitance, where the platform's copy repeats the nominal value at both
ends. The timer loads a net with the high ends on late paths and with the
low ends on early paths. The differences at each corner are given below.
The ranges are the library's 412 rise and fall capacitance ranges.

===================================================  ================  ================  ================
Figure, kit against platform                         slow_1p08V_125C   typ_1p20V_25C     fast_1p32V_m40C
===================================================  ================  ================  ================
Cells with a changed timing table                    10                10                10
Largest change of a delay value                      0.2% (4.2 ps)     0.3% (3.8 ps)     0.2% (1.4 ps)
Largest change of a transition value                 0.7% (14.7 ps)    0.5% (3.1 ps)     0.7% (6.6 ps)
Largest change of a constraint value                 2.7 ps            3.0 ps            2.8 ps
Ranges with low end below high end, kit (platform)   392 (0)           392 (0)           392 (0)
High end against the platform's value, mean (max)    +11.6% (+64.6%)   +12.4% (+64.5%)   +13.4% (+72.4%)
Low end against the platform's value, mean (min)     -10.0% (-80.8%)   -10.8% (-77.4%)   -11.8% (-75.3%)
Nominal pin capacitance, mean change                 -0.02%            0.00%             +0.03%
===================================================  ================  ================  ================

The mean change of the cell_rise tables of ``sg13g2_buf_2``, ``buf_4``,
``buf_8``, ``buf_16``, ``dfrbp_2``, ``sdfrbp_2`` and ``nand2_2`` is below
0.01% at every corner. The kit's release also renames the footprints of 48
cells, writes ``&&`` in its SDF conditions and adds ``sdf_edges`` to the flops,
none of which changes a timing figure.

Sign-off timed the layout of run release_1_0_b with each copy in both modes
at every corner. The worst slacks are given below in ns.

=================  =====  ================  ================  ================  ================
Corner             Mode   Setup, platform   Setup, kit        Hold, platform    Hold, kit
=================  =====  ================  ================  ================  ================
slow_1p08V_125C    func   +0.152            -0.094            +0.114            +0.095
typ_1p20V_25C      func   +2.977            +2.965            +0.100            +0.084
fast_1p32V_m40C    func   +3.307            +3.301            +0.066            +0.052
slow_1p08V_125C    shift  +7.444            +7.425            +0.114            +0.095
typ_1p20V_25C      shift  +7.925            +7.912            +0.100            +0.084
fast_1p32V_m40C    shift  +8.206            +8.196            +0.066            +0.052
=================  =====  ================  ================  ================  ================

The worst setup path (``u_tie.relative_base[0]`` to
``u_tie.g_origin[3].client_origin[31]``, 37 cells between the two registers)
loses 0.246 ns at slow, because the launch clock and the data path take the
high ends and the capture clock the low ends. It is the only failing
endpoint of 19,263, and the next has +0.035 ns. Recovery slack falls by 50 to
83 ps and removal slack by 16 to 31 ps, with at least 0.27 ns left. Clock
arrival, clock skew, port skew and the worst clock slew move by 1.1 ps or less,
the worst pin load by less than 1 fF, and the worst slew at slow by 6 ps
(1.188 ns against the limit of 1.2 ns). The extracted wire capacitance does
not change. The final report of section 4.13
reads -0.0941 ns on the same layout with the kit's files, as sign-off does.

The kit's copy is the right one for this block wherever the two differ in a
way that bears on a result. Its Liberty is the library that synthesis mapped
to and every stage timed. Its technology LEF holds the TopMetal1 pitch of
3.28 um (2.28 um in the platform's copy), the wide-spacing table of TopMetal2
and via rules whose Metal5, TopMetal1 and TopMetal2 enclosures follow the DRC
rules, and it drops the platform's 0.10 um wire extension on Metal2. The
routed database holds this LEF and sign-off's routing checks read the
database, while the platform's file serves sign-off only for layer and cut
resistance, which is equal in both. The kit's SRAM GDS, with its boundary
rectangle, is the one streamed into ``final.gds``.

The CDL and Verilog differences change no result. The circuits are equal, and
sign-off simulates the cells from their Liberty. The kit's Verilog moves its
primitives to ``sg13g2_udp.v``, lists the ports of 15 flops, latches and clock
gates in the order of the CDL, and has other specify blocks in 74 cells. In
the 9 flops with an asynchronous reset (``dfrbp``, ``dfrbpq``, ``sdfrbp``,
``sdfrbpq``, ``sdfbbp``) it ties to 0 the input of the flop primitive that
decides the output after a clock edge from an unknown level, where the
platform's copy drives it from a second primitive that follows the clock. The RTL's clock
gate wrapper connects ``sg13g2_slgcp_1`` by name, so the new port order does
not affect it.

4 Stages
========

4.1 Synthesis
-------------

Yosys reads the RTL with ``read_slang``, the kit cells and SRAMs as black
boxes, and runs its coarse steps with ``opt -keepdc`` and without
``opt_mem_widen``, so that every RTL register keeps its own name for the
sign-off comparison with the RTL. Each unit keeps its hierarchy until the
per-unit report is written (``reports/synth_units.txt``), and the block is
then flattened. Carry chains are mapped to Kogge-Stone trees, because a
48-bit ripple adder alone takes a whole period at the slow corner. Flops and
logic are mapped to the slow Liberty file with the cells of section 3 barred.
ABC maps for delay after ``dc2`` and ``dch`` and then buffers and sizes
(run place_abc_script). Its script is given below.

::

    +strash;dc2;dch,-f;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c

Constants get the kit's tie cells. In run signoff_third synthesis gave 46,500
cells (46,492 in sign-off's count).

4.2 Scan
--------

Every flop is replaced by the smallest scan flop that is still allowed
(``sg13g2_sdfrbpq_2`` or ``sg13g2_sdfrbp_2``), and its scan enable is tied to
``scan_en``. The stage stops on a sequential cell without a scan twin, clock
gates and SRAMs excepted. The chains are stitched after global placement
(section 4.7). Run signoff_third swapped 9,228 flops.

4.3 Floorplan
-------------

The core outline was fixed at RTL freeze at 4961 sites by 450 rows (2381.28 x
1701.00 um), which gave the scan netlist of that time 54% utilization on a
core 1.4 times as wide as it is tall (section 5.1). Later netlists keep the
outline, and the floorplan report gives their utilization. The die adds 21 sites (10.08 um) on each side and three rows (11.34 um) top
and bottom for the pins and the ends of the supply straps. Routing tracks on
Metal1 to Metal5 follow the cells' own grid, 0.48 um across and 0.42 um up.

4.4 Macro placement
-------------------

The six octave SRAMs stand in two rows of three, 40 um apart. The upper row
lines the north edge (R0, pins facing south), and the lower row sits under it
across the octave channel (MX, pins facing north). The two capture SRAMs sit
on the south edge (MX), either side of a 40 um gap on the centre line where
``clk_core`` enters. A 15 um halo keeps cells off every SRAM, and row pieces
under 80 um are cut away with it. Soft blockages close the mouths of the
columns beside the octave SRAMs and an 80 by 45 um clock entry above the
capture gap. Every standard cell of ``u_octave`` is fenced into the channel by
an exclusive region (section 5.2). The macros are left FIRM.

4.5 Pin placement
-----------------

Ports are spread evenly along stretches of the die edge on the track grid,
on Metal3 at the west and east edges and on Metal2 at the south edge. The
deframer link and the reference phase are on the west edge and the frequency
words on the east edge, all within the band between the capture SRAMs and
the lower octave row. The register port, ``clk_reg`` and chain 7 are on the
south edge west of capture SRAM 0, ``clk_core`` is in the capture gap, and the
other test ports are east of capture SRAM 1.

4.6 Power grid
--------------

The standard cells are fed by Metal1 rails (0.44 um) and TopMetal1 straps
(6.0 um wide, 75 um pitch), which are the block's supply pins. Each SRAM gets
Metal5 straps (4.0 um wide, 30 um pitch, offset 6 um) over its Metal4 supply
pins, tied down to Metal4 and up to TopMetal1. Nothing is drawn on
TopMetal2. The stage stops on an open supply pin or a broken grid, and writes
the feed points for sign-off's drop analysis, one every 150 um along each
TopMetal1 strap, where the chip's TopMetal2 straps are assumed to cross.

4.7 Global placement
--------------------

Placement is timing and routability driven at a target density of 0.60. The
scan chains are then stitched in serpentine order over 45 um bands of the
core, chains 0 to 6 on ``clk_core`` flops and chain 7 on ``clk_reg`` flops.
A flop whose only load is the data input of another flop on the same clock
(a synchronizer's first stage, say) is followed by that flop in its chain.
Port buffers and a design repair follow. Synthesis gives every constant pin
its own tie cell, so the stage regroups them, one tie cell for up to 8 pins
within a 25 um square (2,099 tie cells in run signoff_third). New cells
inside the octave fence join it. The stage stops on an open supply or an
unconstrained endpoint (``check_setup``).

4.8 Detailed placement
----------------------

Setup is repaired on placement parasitics with the placement margin of
flow/stage_margins.tcl and at most 70% utilization, and any chains of
rebuffer cells that the repair strung are taken out and repaired again
without buffering. The cells are then legalized and mirrored. The stage
writes every endpoint's setup slack to ``reports/endpoints_place.txt`` for
the stage margins. ``make place`` also writes ``reports/timing_place.txt``,
the placed timing at the slow corner with the failing endpoints grouped by
unit.

4.9 Clock tree
--------------

The 14 SRAM clock pins are taken off the clock nets before the tree is built.
The tree uses ``sg13g2_buf_16`` at the root, ``sg13g2_buf_8`` in the trunk
and the clock buffers of section 3, with leaf clusters of 8 sinks within
60 um driven by ``sg13g2_buf_4`` (a weak leaf buffer keeps the leaf slew near
0.2 ns), clock gates clustered in fours within 200 um, and buffers up to
300 um apart. A ``sg13g2_buf_16`` is placed 8 um inside each clock port.
Clock nets with more than 8 loads, and leaf nets that span more than 400 um,
are split, by cloning the leaf buffer where its feed has room and otherwise
by a ``sg13g2_buf_8`` for each part. A clock gate that drives flops directly
gets a buffer.

Each SRAM clock pin gets its antenna diode (section 4.10) before the tree
is built, 16 um out from the pin beyond the halo, and the diode joins every
branch that the pin is hung on, so that the leads are settled with the
diodes' load and wire in place. Each SRAM's clock pins are then hung on one
buffer beside them, fed from the
trunk level whose arrival leads the SRAM's neighbouring flops by the
macro's aim: 0.75 ns plus the placement estimate's offset for its kind
(section 5.7), 0.81 ns for an octave SRAM and 0.77 ns for a capture SRAM.
The search tries feeds of ``sg13g2_buf_8`` or ``sg13g2_buf_16``, settles a
macro within 0.03 ns of its aim, and tries again those that drift more than
0.05 ns from it in later rounds. A feed over 400 um is driven by ``sg13g2_buf_16``
alone, because in run signoff_fifth a repeater fed by ``sg13g2_buf_8`` over
about 700 um saw 0.519 ns of slew at its input. A feed over 800 um also gets a
``sg13g2_buf_16`` repeater halfway, and a shorter feed may take one as a
further stage: in run release_1_2 the octave flops arrived at 2.30 ns, and
without it octave SRAMs 4 and 5 led by 1.06 ns against their 0.83 ns aim,
where with it every lead settled. A branch may also carry a trim buffer
(``sg13g2_buf_4`` or ``sg13g2_buf_8``) beside the macro's buffer, one light
stage more: in the first attempt of run release_1_0 the taps near capture
SRAM 0 gave either 0.857 ns or under 0.4 ns, and the macro never settled;
with the trim stage, the tree of run release_1_0 set all 14 pins within 0.704
to 0.793 ns. The lead itself comes from the SRAM read path (Derby-DMAP block
specification, section 4).

The stage then repairs design rules, setup with the clock-tree margin, and
hold with a margin of 0.10 ns using the hold cells alone. Buffer removal is
skipped in the setup repair, because with the stage margin its slew estimate
ran for over 20 minutes on the first endpoint. Legalization and repair move
the branch buffers and the flops, so every SRAM clock lead is measured again
afterwards. A macro more than 0.05 ns from its aim is searched again over
all its branches, and setup and hold are repaired once more. A last design repair
follows. In run signoff_third, before the leads were measured again after
repair, the leads after the tree were 0.697 to 0.831 ns and hold repair added
1,422 cells.

Clock nets stay on the default routing rule. A non-default rule with double
spacing on Metal2 to Metal5 for the 714 clock nets above the leaves was tried
in run release_1_0, to even out their coupling (12 to 135 fF per net in run
signoff_third). The incremental global route of the hold repair then dropped
the rule on some nets to relieve congestion and stopped in its maze router
(GRT-0183), so the rule was taken out again.

The tree builder places its buffers as if the SRAM rows were open, and
legalization then puts those that fell on a row just beside it. On release
1.0 the south octave row was thus crossed by 44 clock nets (run
closure_eco_clock), which the router can take only through the 40 um gaps
between the SRAMs or around the rows. Their routed wire delay had a median
of 85 ps against 37 ps estimated at this stage, and the worst 354 ps
against 33 ps (runs/cts_row_crossing.rst). Clock nets on Metal4 and Metal5
did not help, because Metal4 is blocked over the SRAMs as well.

The stage therefore plans the one crossing that the channel needs. Before
the tree is built, every ``clk_core`` sink of the octave fence is moved to
the net ``octave_clock`` of ``octave_clock_repeat``, a ``sg13g2_buf_16``
21 um above the south row's gap nearest those sinks' centre. It is fed over
``octave_clock_cross`` by ``octave_clock_entry``, a second ``sg13g2_buf_16``
21 um below the gap, and both are fixed in place. While the tree builder
runs, the entry is left open and the repeater's output carries a clock of
its own, so the two trees are built apart. Hung on ``clk_core`` in a first
attempt, the entry was taken for a sink of the main tree, and every main
branch was delayed to the channel's latency (a median of 3.9 ns).

The tree builder then delays every branch of a tree to its latest. In the
channel that latest was the host gate's 192 registers, and its 29 delay
buffers put the channel's median 0.78 ns behind the main tree's, so they
are taken out. A channel clock gate whose registers then end more than
0.05 ns after the channel's ungated registers is fed from the channel net,
within 600 um, whose arrival brings them level, in two passes. Only nets
reached from ``octave_clock`` through clock buffers may feed a gate, each
up to 8 loads: in run planned_tree, fed from any channel clock buffer, 12
gates were hung behind the host gate and three nets took 10 to 13 loads.
The stage stops where the list of clock gates behind other gates differs
from the one before the tree.

With the channel tree alone, eight term counter gates and the plan gate
found no net early enough within reach, and the latest of them,
``u_octave.u_terms.g_level[3]``, set the channel's latest register at
2.629 ns on the placement estimate (release 1.1's placement, tree stage
only). Those gates therefore get a trunk of their own:
``octave_gate_trunk``, a ``sg13g2_buf_16`` 12 um east of the repeater, fed
from ``octave_clock_cross`` one stage ahead of the channel tree, and a
``sg13g2_buf_8`` at the centre of each group of up to 8 late gates within
600 um. The passes then run again with the trunk's nets among the feeds. A
gate moves only where the new net is predicted at least 0.02 ns earlier
and leaves its registers at least 0.02 ns nearer the ungated ones, never
onto a net that drives registers, and clock buffers left without loads are
taken out from the leaves up. In run gate_trunk, on the same placement, every
gate's latest register then came within 0.035 ns of the ungated registers'
2.234 ns, and the channel's latest register came to 2.326 ns. Last, the
two trees are brought to one median register arrival: by feeding the
crossing from a later main trunk net where the channel is the earlier, or
by ``sg13g2_buf_16`` stages ahead of the main tree where it is the later,
as long as the main tree's latest register stays ahead of the channel's.
The SRAM branches are searched only among nets on their own side of the
row, and the crossing may be tapped above the row, beside the repeater.

The stage ends by timing its clock on the placement estimate against the
targets of ``flow/clock_targets.tcl`` (section 5.7): the latest ``clk_core``
sink, the worst slew at a clock pin, the 14 SRAM leads, and the count of
clock nets with pins on both sides of the south row, which must be
``octave_clock_cross`` alone. The figures go to ``reports/cts_clock.txt``,
and the stage stops where a clock net other than the crossing passes the
row.

4.10 Global route
-----------------

Signals and clocks are routed on Metal2 to Metal5 with the layer adjustments
of section 5.3 and 30 congestion iterations. Any overflow stops the stage and
keeps ``groute_failed.odb`` for the congestion map. The repairs then run in
three groups:

- Slew and load with 25% in hand, judged on the placement estimate inside an
  incremental global route. The flow's legalization places the new cells
  before the incremental route ends.
- Setup with the global-route margin and without buffer removal, then hold
  with 0.10 ns, both on global-route parasitics.
- Slew and load once more, as in the first group.

Design repair on global-route parasitics legalizes its own cells. It put 23
long-wire buffers over the SRAM rows and at the core's top edge, where no free
site was within reach, and the stage stopped (DPL-0036). The incremental
global route is started ahead of the design repair so that it follows the new
nets, because a repair ahead of it crashed the legalization in the router's
callback (signal 11). Buffer removal is left out of the setup repair for the
same reason as in the clock tree stage.

Before the first global route, every connected input of an SRAM and every
gate that an SRAM output drives gets an ``sg13g2_antennanp`` diode of its own
(flow/macro_diodes.tcl); the SRAM clock pins have theirs from the tree stage
(section 4.9). The technology LEF's antenna rule sums each metal
layer over the gate area that it joins, and a driver or diode protects a gate
only once the metal that joins it is drawn. ``check_antennas`` counts the
SRAMs' own pin wiring from their LEF but passed a layout whose octave SRAM 0
address pin ``A_ADDR[8]`` read 250 on Metal2 against 200 in the GDS, where
the SRAM's input gate (0.2 um2 behind an address pin) and its own wire (up to
41% of the limit) are seen and the pin's Metal2 reached its driver only
through a higher metal. A read-data net is the same from the gate's side.
Such faults move to other nets with every route, so each pin gets its
diode before the router draws anything: an SRAM pin's diode starts 16 um out
from the pin, beyond the halo, on the pin's side, and a gate's diode at the
gate's cell; legalization places them, and those in the octave channel join
its fence. A diode serves one pin: targets and diodes within 100 um of the
target's spot are paired by a maximum matching. On the placed database of
run release_1_4, 2,760 diodes were placed and legalized within 42 um, and
none was left unpaired. After the repairs, a pin that a repair buffer took
onto a new net gets a diode too, and an unpaired pin stops the stage. In
that run's first global route, with a reach of 60 um, the repairs split tie
nets for fanout, since the diodes count as loads there, and so took 79 SRAM
pins away from their diodes; 21 of the 79 new diodes were legalized over
60 um from their spots (69 um at most) where the octave SRAM pins crowd,
and the stage stopped. The reach is 100 um since.

Antennas are then repaired with layer jumpers first and then with diodes on the
nets that jumpers leave over the limit, both with a 20% ratio margin, so that
detailed routing starts with few antenna nets, since every antenna round
after it is another whole router call (runs/run_time.rst). The diode repair
legalizes its own cells, and in the octave channel it found no legal site
for one diode (DPL-0036). Where it stops so, or where the fences then adopt
diodes that stand outside their region, the diodes are legalized again
inside an incremental global route. Inside an
incremental global route of its own, the repair itself crashed in the
router's maze (``GRT-0183``, heap underflow). On trial lead_aims' global
route the jumpers left 58 antenna nets and 82 diodes took them to 1, in
160 s. The global-route length of
every net on every layer and the route guides are written for the RC fit. In
run signoff_third setup went from -2.27 ns before repair to -0.22 ns (TNS
-0.34 ns), hold to +0.08 ns, with no overflow.

Design repair on global-route parasitics was tried for release 1.2,
because the repairs of run release_1_1_b, judged on the placement estimate
alone, left 110 pins over their transition limit on global-route parasitics
and its extraction 97, which the ECO's first round had to buffer and
reroute. On those parasitics the repair legalizes its own buffers and stops
where one over an SRAM row finds no site (DPL-0036). On a saved global
route of trial_a12, with the flow's legalization placing the rest, it took
the misses from 129 to 9 with 199 new cells. Inside the stage the same
legalization moved buffers up to 125 um from where the repair had put them,
and the register read mux's ``u_reg_file._1529_`` came to drive 0.381 pF at
5.15 ns of slew, so that the stage ended at -2.76 ns. The step was taken
out again.

The 25% slew and load margin was set after the first routed run, whose
extraction found 39 pins up to 1.51 ns against 1.2 ns and SRAM read-data pins
up to 100 fF against 64 fF.

The stage then times the clock on the global-route parasitics against the
targets of ``flow/clock_targets.tcl`` and writes ``reports/groute_clock.txt``.
A clock net other than ``octave_clock_cross`` with pins on both sides of the
south octave row, or a crossing whose global route is longer than 1.5 times
the span of its pins, stops the stage, since either means a clock wire round
the row. A miss of the latest sink, slew or lead targets also stops it,
unless ``CLOCK_TARGETS=report`` is set, which a run may use only to measure
a new tree's shift to extraction and whose record must say so.

4.11 Detailed route
-------------------

Plain fill is placed first, so the router routes around it. Without it the
router converged more slowly in trial route_nofill (runs/run_time.rst,
section 4). The router runs for up to 64 iterations. Diodes then go where
routed wires still break the antenna rules, in up to three rounds, each
inside an incremental global route so that the new pins have guides, with
the fill taken out for the repair and placed again before the router, and
every net that gained a diode is routed again. Until release 1.2 the global
route added no diodes, so that run release_1_1_b needed three antenna
rounds after 84, 5 and 1 antenna nets, 64 minutes in all.

4.12 ECO
--------

The ECO repairs the routed layout on extracted parasitics, in up to four
rounds (three until run planned_tree, whose extraction ahead of its third
round still held 2 pins over their transition limit). Every round reads the ECO's own extraction of the database in hand,
made in an OpenROAD process of its own, since extraction drops the router's
patches. Extraction uses the platform's
nominal rules, the cut resistances of the technology LEF, and capacitance
scaled by 1.12 at the slow and 0.88 at the fast corner. A round stops the
rounds when its extraction shows no setup, hold, transition, capacitance or
fanout miss (fanout counted with antenna diodes aside, as sign-off counts
it), except that the first two rounds also run for SRAM clock leads outside
the ECO's lead window alone, the second to take up what rerouting moved a
lead that the first set. Later rounds run for violations only. After each round's repair, a pin
that the round took onto a new net (an SRAM data pin behind a new hold
buffer, say) gets a diode of its own as in the global route stage (section
4.10), and after the rounds an SRAM pin or SRAM-driven gate without one
stops the stage. The antennas are mended after the rounds; where that
leaves a limit broken on the next extraction, the rounds go on from where
they stopped, within the same four, and the antennas are mended again after
them, at most twice in all; the fill that the antenna repair places is
taken out again before the rounds resume. In run release_1_4's first ECO the
rounds ended clean after two, and the antenna repair's 27 diodes and
rerouted nets left 7 pins over their transition limit, which stopped the
stage; in its second, the resumed round's legalization found no site for a
register among the fill (DPL-0017). The ECO's lead window, 0.705 to 0.795
ns, lies 5 ps inside the insertion check's 0.70 to 0.80 ns at each end,
since the check extracts the final database after the antenna repair and
fill: in run release_1_2_b the ECO's last extraction put capture SRAM 1's
lead at 0.700 ns, inside the check's window, so no round changed that
branch, and the check then read it under 0.70 ns by less than 0.5 ps. In
run release_1_3, on the same routed database, the narrower window gave that
branch's two long nets the root rule in the first round, which moved its
lead to 0.701 ns against 0.744 ns expected (runs/release_1_3.rst, section
1), and the check passed it by about 1 ps.

Transition and capacitance are judged on a listing of the 2,000 pins
nearest their limits (``report_check_types`` with ``-max_count``, five
decimals and without ``-violators``), each pin's slack against its own
limit; at the default two decimals, in pF, the pin below read -0.00 against
0.06 and passed.
OpenSTA's violator list and count treat a slack within about 1 fF of zero
as zero: in run release_1_1 both left out an octave SRAM read-data pin at
64.58 fF against 64 fF, which sign-off failed. A violation is a negative
slack; a round buffers the driver of every pin whose slack is under 2% of
its limit, so that rerouting does not carry a near miss over. The listing
must reach a pin outside the 2% margin, and a line of it that does not
parse stops the ECO.

A round first sets the clock on the extraction. In the first round a
register clocked straight from an upper net of the tree, with over 0.2 ns of
clock slew at slow, gets a ``sg13g2_buf_4`` leaf buffer of its own (on the
one-round trial layout, run eco_trial, ``u_octave.op_host[0]`` stood 325 um
from its buffer at 372 ps of clock slew at typical, against sign-off's
150 ps). In every round a clock buffer whose net reaches a load with over
0.2 ns of slew at slow gets the next size, because in run release_1_0 the
octave side's upper clock nets, each a ``sg13g2_buf_8`` on 0.26 to 0.30 pF
of routed wire, put registers at up to 2.90 ns at slow (2.7 ns allowed).
Then, in the first two rounds, on the timing that follows those sizes, a
macro whose clock leads its registers by a time outside the ECO's lead
window gets the change of its branch that brings the lead nearest 0.75 ns.
The branch's own buffers are the macro's clock buffer and the trim, repeat
and feed buffers above it that drive nothing else, up to the one fed from
the tap, which is left out, since resizing it routes the tap net again with
every sink on it (in trial eco_lead_apply two such feeds on the octave
channel's taps moved the other octave SRAMs' leads by about +0.03 and
+0.1 ns). Of those, the buffers whose input and output nets both span under
100 um are resized first, since a resized cell's nets are routed again and
a long one can come back on other layers (two repeaters on 400 um nets
moved their leads by -0.112 and -0.116 ns against -0.050 and -0.040 ns
timed). Where none of their resizes lands the lead in the window, single
resizes of the buffers on longer nets are timed too: they are the only step
that delays a macro's clock by less than a stage where its own buffer is
already ``sg13g2_buf_4``, and without them the first ECO of run release_1_5
left octave SRAM 0 at 0.814 ns (runs/release_1_5.rst, section 2).
The resizes are tried on the extraction in hand:
every other clock-buffer size (``sg13g2_buf_4``, ``_8``, ``_16``) on one
buffer, and, of the buffers on short nets, on two where no single resize
lands in the window, each timed and undone. A trial that leaves a pin of the branch over 0.2 ns of slew is
not taken, since the next round would strengthen that buffer again. A
resize is thus judged by its measured lead, with the load that it puts on
the stage ahead; only the rerouting of the resized cell's nets is left
unseen. Where no resize lands in the window, two changes with expected
delays compete with the best resize: a ``sg13g2_buf_4`` stage ahead of the
clock buffer (0.16 ns, as measured on run release_1_0_b), and, for a lead
that is too short, the clock tree's non-default rule of its root nets
(double spacing) on the branch's nets of 300 um or more between their pins,
the tap net left out, which are then routed again (0.022 ns a net, from
trial branch_spacing, runs/clock_estimate.rst, section 4). A stage or trim
buffer is never taken out: ``remove_buffers`` stopped on the routed
database of run release_1_1 with GRT-0703 (no routed segment at the pin
position). The report lists the 14 leads before each round and after the
last.

Two ECO runs on one routed database at the pinned thread count (8, as in
every stage) are meant to give the same layout. Until release 1.1 they did
not: release_1_0_b and closure_eco_clock, on the same routed database,
inserted their first round's buffers in different orders. Two causes lie in
the script, and which of them acted there was not traced. The first round
read sign-off's SPEF where one newer than the routed database lay in the
build folder, so that the ECO's input hung on the folder's dates and
leftovers; and the drivers that a round buffers were taken in the order of
their STA handles, which read as memory addresses and differ from run to
run, so that the buffers' names and places came in another order. The ECO
now always reads its own extraction, and every list of pins that it acts on
one by one, like the registers around a macro whose arrivals it sums, is put
in the order of the pins' full names (``sort_pins``, flow/procs.tcl).

The ECO stops without writing its database where its last extraction still
shows a setup, hold, slew, capacitance or fanout violation, or where a clock
net other than the planned crossing has pins on both sides of the south
octave row, so that sign-off is never handed a layout that is known to fail.
It then keeps the layout as ``eco_failed.odb`` for diagnosis. When release 1.0 was made
again from a clean checkout, the ECO's report read setup -0.079 ns and 26
slew pins after its rounds, and the run went on to a GDS that sign-off
failed on those slews.

The round then repairs slew and load with 10% in hand, setup with 0.05 ns
of margin, puts a named ``sg13g2_buf_8`` beside the output pin of every gate
of a failing path whose output slew exceeds 0.5 ns, and of every driver whose
extracted slew is within 10% of the 1.2 ns transition limit or whose net has
any pin over its own transition or capacitance limit (the octave SRAMs' data
pins allow 0.6 ns, and their outputs 64 fF), sizes again, and repairs hold
with 0.05 ns. A net that an earlier round buffered and that is still over a
limit gets a ``sg13g2_buf_16`` in place of its buffer. Unchanged cells are
locked while the new and resized ones are legalized, only the nets whose pins
or cells changed lose their wires, and those are routed again in one router
call. Antennas are mended once, after the last round, in up to two diode
rounds, and the closing figures read a new extraction of the result. The rounds
run without fill, which finish places again. Until release 1.2 every round
had up to two diode rounds of its own, so that run release_1_1_b's ECO made
nine router calls (runs/run_time.rst).

The buffers are named in the script because ``insert_buffer`` without names
crashed OpenROAD (signal 11), and the explicit buffers replace
``repair_timing`` rebuffering, which failed on those nets (RSZ-0075). The
results of both runs are given below.

=================  ===============  =============  ================  ==========
Run                Setup before     Estimated      Nets rerouted     Extracted
=================  ===============  =============  ================  ==========
signoff_third      -1.372 ns        -0.758 ns      84                -0.99 ns
signoff_fifth      -1.372 ns        -0.778 ns      113               -0.80 ns
=================  ===============  =============  ================  ==========

Run signoff_third used sizing alone, and signoff_fifth added the three
buffers. The extracted figure is that of the finish stage as it then stood,
timed with the kit's Liberty files and the flow's SDC. The final report,
which then read the platform's copy of the library as sign-off did, read
-0.618 ns on signoff_fifth.

4.13 Finish
-----------

The finish stage fills the rows, saves ``final.odb`` and writes the DEF, the
netlist without fill and an abstract LEF, all ahead of extraction. It then
extracts the layout as the ECO does and writes one SPEF per corner.

The final report (``reports/final.txt``, ``reports/endpoints_extracted.txt``)
is made in an OpenROAD process of its own and times the layout as sign-off
does, on the kit's Liberty files (section 3.1). The parasitics are read ahead of the
constraints, so that port delays resolve against the extracted clock
arrival, and ``constraints/func.sdc`` is read alone, because
``constraints/flow.sdc`` releases the test inputs for repair only.

The stage then streams the GDS with KLayout from the DEF, the kit's LEF files
and GDS views. It stops on an empty or orphaned cell in the GDS, the SRAMs'
empty bit-cell placeholders excepted. It also draws ``runs/layout.png``.

4.14 Hand-off views
-------------------

``make views`` writes the remaining hand-off views from ``final.odb`` with
flow/views.tcl and checks every view against the block. Each Liberty model is
written in an OpenROAD process of its own, because with several corners loaded
the fast model took the slow clock-to-output. The models are timed from the
functional SDC with its driving cells removed, because ``set_drive`` does not
replace a driving cell and the model would otherwise count the driver into
every arc, the clock ports included.

The views, the step that writes them and their checks are listed below.

====================  ==============================  =======  ============================================
View                  File under views/               Written  Check
====================  ==============================  =======  ============================================
Abstract LEF          ``derby_dmap.lef``              finish   pins and die edges against the layout,
                                                               obstructions over every layout shape
SPEF per corner       ``derby_dmap_CORNER.spef``      finish   read back, every routed net annotated
Netlist               ``derby_dmap.v``                views    connections bit by bit against final.odb
Netlist with          ``derby_dmap_supplies.v``       views    as above, and every supply pin on its
supplies                                                       grid net
SDC per mode          ``derby_dmap_MODE.sdc``         views    read back without warning, both clocks and
                                                               a delay on every constrained port
Liberty per corner    ``derby_dmap_CORNER.lib``       views    every arc within 20 ps of the block's own
                                                               timing at that corner
====================  ==============================  =======  ============================================

CORNER is slow, typ or fast, and MODE is func or shift. The SDC of each mode
is written as the timer read it at the slow corner, with port delays resolved
against this layout's clock arrival. The GDS (``final.gds``) is checked by the
finish stage as described above.

5 Derived settings
==================

5.1 Outline
-----------

The outline was derived once, at RTL freeze, from the scan netlist of that
time. With A_cells the standard-cell area and A_macros the macro area, the
core area is (A_cells + A_macros) / 0.54, its height the square root of that
over 1.4, rounded down to whole rows of 3.78 um, and its width 1.4 times the
height, rounded to whole sites of 0.48 um. Utilization and aspect come from
the Derby-DMAP block specification, section 8.1. flow/floorplan.tcl now
holds the resulting 4961 sites by 450 rows for every netlist (run
release_1_2_b: 54.28%). The figures of run signoff_third are given below.

=====================  ==================
Figure                 signoff_third
=====================  ==================
Standard-cell area     985,475 um2
Macro area             1,204,106 um2
Core                   2,381.28 x 1,701.00 um
Die                    2,401.44 x 1,723.68 um
Utilization            54.06%
Aspect                 1.400
=====================  ==================

5.2 Octave fence
----------------

The channel between the octave SRAM rows holds the octave engine's standard
cells at 55% density between the two 15 um halos, and is never under 140 um.
Its height is the engine's cell area over 0.55 and the core width, plus the
two halos. Run signoff_third gave 233.0 um for 12,732 cells of 264,810 um2.
The fence is an exclusive region between the halos across the full core
width, and every ``u_octave`` cell is a member. The repair and tie cells
belong to no group, so the placer would keep them out of the fence. Before
every legalization a cell whose neighbours all lie in one fence's group, or
that stands inside the hull of a fence and the SRAMs facing it, joins that
group (``adopt_fenced_cells`` in flow/settings.tcl). Antenna repair opens the
fences while it runs, and the diodes join the fence they stand in. Every other
repair leaves the fences closed. With the fences open during the repairs after
the global route, the adopted cells were left unlegalized at their
neighbours' centre, and the next incremental global route found no pin access
on one of them (DRT-0073).

A 140 um channel without a fence let the placer spread the engine over both
sides of the lower SRAM row, and global routing overflowed by 18,491 there
(runs groute_octave_row and place_octave_channel).

5.3 Layer adjustments
---------------------

The global router reserves part of each layer's tracks as follows.

========  ==========
Layer     Adjustment
========  ==========
Metal2    0.45
Metal3    0.35
Metal4    0.10
Metal5    0.10
========  ==========

Metal2 carries most pin access, so it keeps the most room. With 0.65, 0.50,
0.15 and 0.15, Metal2 kept a third of its tracks and the router did not
converge in 28 minutes (run groute_fenced). With the values above it reached
no overflow in 74 s (run groute_adjust), and no run since has overflowed.

5.4 Layer RC
------------

flow/layer_rc.tcl gives each routing layer's resistance and capacitance per
micron, the via resistances, and the slow and fast corners' capacitance
(scaled by 1.12 and 0.88). Every stage that times the design reads it, so
estimated parasitics follow the block's own extraction rather than the
platform's values, which were fitted on other designs. ``make rc-fit`` runs
flow/rc_fit.py on a finished run. It takes every net over 50 um that the
global route also holds and fits per layer the values per micron that
reproduce the extracted totals. The lengths are those that
``estimate_parasitics -global_routing`` charges, which are the guide segments
from gcell centre to gcell centre and a wire from every pin to the centre of
its gcell on the pin's layer (Metal2 at least). The script rewrites
flow/layer_rc.tcl and its record runs/rc_fit.rst. ``make rc-seed`` writes the
platform's values instead, for a block that has not been extracted yet.

The estimate with the table in use must lie within 10% of extraction on every
routed layer. This is judged by the total error, which is the estimate summed
over the nets against the extraction summed likewise, so each net weighs by
its extracted capacitance. ``make rc-check`` applies the limit to a finished
run and writes the record without changing the table.

The table in use was fitted on run signoff_third (commit ba1a330, 16,920
nets). Its values, the platform's capacitance, and the total error that the
previous table (fitted on run rc_fit_first) gave on the same nets are listed
below.

========  ==============  ============  =============  ==================
Layer     Platform fF/um  In use fF/um  In use ohm/um  Previous table
                                                       on signoff_third
========  ==============  ============  =============  ==================
Metal2    0.1691          0.1146        1.600          -0.3%
Metal3    0.1828          0.1840        1.130          -19.5%
Metal4    0.1665          0.1614        1.077          -13.0%
Metal5    0.0857          0.1757        0.620          -7.2%
========  ==============  ============  =============  ==================

The previous table had been fitted on the global-route guide lengths, which
are not the lengths that the estimate uses, and it missed the 10% limit on
Metal3 and Metal4. The fit matches the totals of its own run by construction.
Per net the error remains wide, with a median of -3.6 to +8.2% and 10th and
90th percentiles of -29.4 and +107.7% at the extremes, because a short net's
capacitance depends on its neighbours. On Metal2 the estimate length is 31.8%
longer than the routed length. The per-layer figures are in runs/rc_fit.rst.

5.5 Stage margins
-----------------

Setup is repaired at detailed placement, after the clock tree and at global
route with a margin from flow/stage_margins.tcl, so that the slack that later
steps take away is kept in hand. ``make margins`` runs flow/margins.tcl on a
finished run. It compares every endpoint's setup slack at each of the three
stages with its slack on the first extraction of the routed database, before
the ECO repairs anything, leaving out the scan and test enable pins, which
both sign-off modes hold constant. flow/route_slacks.tcl makes that
extraction from ``route.odb`` with the ECO's rules and writes
``reports/endpoints_routed.txt``, timed with func.sdc as the final report is.
The loss is the stage's slack less the routed slack. Over the endpoints that end within 0.5 ns of
failing, the margin of a stage is the larger of the worst loss and the mean
loss plus three standard deviations, rounded up to 10 ps and never below
zero. The second term keeps the scatter in hand for a run whose
near-critical endpoints are not the same ones. The script rewrites
flow/stage_margins.tcl and its record runs/stage_margins.rst, or the record
alone with ``MARGINS_RECORD_ONLY=1``. ``make margins-seed`` writes zeros for
a new block.

No endpoint that meets a stage's margin in use at that stage may fail on the
routed extraction. ``make margins-check`` applies this rule to a finished run
and writes the record without changing the table. It then runs the check
again with the endpoint that has the most slack at global route made to fail
on the routed extraction by 0.1 ns, which a layout that passes sign-off can
have, and fails unless the check reports it.

Releases 1.0 and 1.1 ran with 2.03, 1.70 and 0.94 ns, taken as the worst
loss of run signoff_third (commit ba1a330). Release 1.1's refit gave 0.60,
0.50 and 0.00 ns, but it took its losses from the final slacks, after the
ECO's repair. Run release_1_2 used those margins and was the first to be
checked on the routed extraction: 2 endpoints that met each of them failed
there, worst -0.063 ns. The margins in use are refitted on its 203
near-critical endpoints, whose losses are given below (ns).

==============  =======  =====  =======  =========  =======  =======
Stage           Mean     Sigma  Worst    Mean + 3σ  Old      New
==============  =======  =====  =======  =========  =======  =======
Placement       +0.491   0.266  +2.178   +1.289     0.60     2.18
Clock tree      +0.348   0.268  +2.052   +1.152     0.50     2.06
Global route    -0.134   0.177  +0.780   +0.397     0.00     0.79
==============  =======  =====  =======  =========  =======  =======

Each new margin is the worst loss, well above the mean plus three standard
deviations, so that a few endpoints set it. Placement and the tree stage
cannot reach them: in run release_1_2_b, the release 1.2 run, placement
repair ended with 1,170 endpoints under 2.18 ns (``RSZ-0062``, worst
+0.61 ns), and the tree stage's repair found 5,529 endpoints under 2.06 ns
and ended unable to repair all of them after 993 s. An endpoint that does
not reach its margin is not judged by the check, so the check stays sound.
On that run no endpoint that met a margin in use failed on the routed
extraction, whose worst setup slack was +0.621 ns (runs/stage_margins.rst).
No endpoint ended within 0.5 ns of failing there, so the run gives no
losses to refit from, and the margins stay those of run release_1_2. Note
that ``make margins`` on such a run writes zero margins, because the rule
then has no loss to fit, so it was not run on release_1_2_b.

5.6 Repair margins
------------------

The fixed margins of the repairs are given below. Those without a reason
come from no run record.

==================  =====================  ==============================================
Stage               Margin                 Reason
==================  =====================  ==============================================
global_place        density 0.60           none recorded
detail_place        70% utilization        none recorded
cts, groute         hold 0.10 ns           none recorded
groute              slew and load 25%      section 4.10
eco                 slew and load 10%,     none recorded
                    setup 0.05 ns,
                    hold 0.05 ns
eco                 slew 90% of limit      section 4.12
eco                 clock slew 0.2 ns      section 4.12
eco                 SRAM lead over         section 4.12
                    0.80 ns, 0.12 ns
                    a stage
==================  =====================  ==============================================

5.7 Clock targets
-----------------

The own clock checks hold the extracted layout to a latest ``clk_core`` sink
of 2.7 ns, a clock slew of 0.5 ns and SRAM leads of 0.70 to 0.80 ns, at the
slow corner with the constraints' derates. The clock tree and global route
stages hold their own estimates to the targets below, which
``flow/clock_targets.tcl`` sets. The clock tree stage reports its figures
and settles the leads on its aims, and global route stops before detailed
routing where one is missed.

==========  ==============  ===========  ===============  ===============
Stage       Latest sink     Clock slew   Octave SRAM      Capture SRAM
                                         lead             lead
==========  ==============  ===========  ===============  ===============
cts         2.65 ns         0.41 ns      0.78 to 0.84 ns  0.74 to 0.80 ns
groute      2.88 ns         0.45 ns      0.82 to 1.04 ns  0.73 to 0.95 ns
==========  ==============  ===========  ===============  ===============

The latest sink and slew targets are fitted on run release_1_1
(runs/release_1_1.rst, section 2): they are the limits moved by that run's
shift from each stage to the ECO's first extraction (latest ``clk_core``
register -0.155 ns from the tree stage and -0.384 ns from global route,
worst clock slew -0.010 and -0.054 ns), less 0.20 and 0.10 ns kept in hand
for the ECO (which moved the slew by +0.024 ns in release_1_1) and for the
scatter between trees, which one tree cannot measure.

An SRAM's lead on either estimate is off by an amount that depends on its
kind: the octave SRAMs' branches run on Metal5 along the south octave row,
whose capacitance the estimate puts at about 0.55 of extraction, while the
long clock nets ahead of their registers read about twice their extracted
wire delay (runs/clock_estimate.rst). Each stage therefore aims a lead at
0.75 ns plus the mean offset of the macro's kind, rounded to 0.01 ns. The
offsets are fitted on run release_1_4 (runs/lead_trace.rst), the first run
with the SRAM clock pins' diodes. Its tree was settled before the diodes
were placed, so the tree stage's figure is the placement estimate of its
global-route database, diodes included (trial lead_trace); its shift to the
ECO's first extraction was:

==============================  ==================  ==================
Figure                          Tree stage to       Global route to
                                extraction          extraction
==============================  ==================  ==================
Octave SRAM leads, mean and     -0.056 ns,          -0.183 ns,
standard deviation (6 macros)   0.028 ns            0.013 ns
Capture SRAM leads, mean        -0.021 ns           -0.085 ns
(2 macros)
==============================  ==================  ==================

The aims are thus 0.81 ns for an octave SRAM and 0.77 ns for a capture SRAM
at the tree stage, and 0.93 and 0.84 ns at global route. The tree stage
settles within 0.03 ns of the aim. Global route allows the specified half
window of 0.05 ns plus one standard deviation of the octave SRAMs' shift in
run release_1_1 (0.055 ns), 0.11 ns either side, so that the target stops a
run only on a lead that extraction would be unlikely to bring into the
window. The offsets are means over one tree's macros: they remove that
tree's bias but not its scatter (octave SRAM 0 lay 0.051 ns from the octave
mean), and the capture offset depends on the branch that each tree
chooses (release_1_1's read +0.036 ns at the tree stage). The ECO's
measured lead step (section 4.12) takes up what is left.

The same global route was routed a second time in trial route_nofill, with
the global route's diodes added and without fill (runs/run_time.rst,
section 4), and its first ECO extraction (trial eco_calls) read every octave
lead 0.025 to 0.044 ns longer than trial lead_aims' extraction. The shift
from the tree stage to each extraction is set against the fit below (ns,
mean and standard deviation over the macros of each kind).

==================  ==================  ==================  ==================
Macros              Fit (release_1_1)   lead_aims           route_nofill
==================  ==================  ==================  ==================
Octave SRAMs (6)    -0.082, 0.043       -0.080, 0.024       -0.046, 0.019
Capture SRAMs (2)   +0.036              +0.049              +0.042
==================  ==================  ==================  ==================

On lead_aims the fit's bias held to 2 ps. On route_nofill, a route of the
same tree and placement, the octave SRAMs came out 0.034 ns later on
average, with three of them (octave SRAMs 0, 2 and 5, at 0.813 to 0.822
ns) over the window, so the difference between two routes of one tree is
of the order of the half window itself. The fit's scatter therefore covers
the tree's, not the route's, and a lead within the window needs a step in
the ECO on the route's extraction (section 4.12).

6 Checks and sign-off
=====================

The project's own checks and the targets that run them are given below.
Every check but the placed timing report is also shown failing on a bad
input, kept under ``tests/cases`` or made by the check's own script.

==========================  ==================================  =================================================
Check                       Target                              Reads and judges
==========================  ==================================  =================================================
Placed timing               make place                          detail_place.odb, slow corner, failing endpoints
                                                                by unit (reports only)
Floorplan and scan          make ci-flow                        global_place.odb against utilization, aspect,
                                                                keep-outs, pin sides, macro orientation, chains,
                                                                routing layers, TopMetal2
Damaged floorplan           make check-cases                    the floorplan check must fail a damaged copy
Clock slew                  make clock-checks                   final.odb, every clock pin at every corner and
                                                                mode against 0.5 ns
Insertion delay             make clock-checks                   final.odb, clk_core insertion against 2.7 ns and
                                                                the SRAM clock lead against 0.7 to 0.8 ns
Bad layouts                 make backend-check-cases            both clock checks and the floorplan check must
                                                                fail their bad inputs
Hand-off views              make views                          every view against the block (section 4.14)
Damaged views               make views-check-cases              each view check must fail its damaged copy
Strict antenna              make antenna-strict                 final.gds with the SRAMs' own gates, by the kit's
                                                                antenna deck with a diode or driver counted only
                                                                from the metal that joins it; fails on a metal
                                                                ratio over 220 or any other marker
Antenna cases               make antenna-strict-cases           the strict check must fail a diode joined only
                                                                through Metal3 and pass one joined on Metal2
Layer RC                    make rc-check                       the table in use against extraction within 10%
                                                                by total error (section 5.4), and must fail the
                                                                table read a quarter high
Stage margins               make margins-check                  the margins in use against extraction
                                                                (section 5.5), and must fail when one endpoint is
                                                                made to fail by 0.1 ns after extraction
X-check                     make xcheck                         four-state simulation of the RTL
Scan shift                  make scan-shift                     shift through every chain of the netlist
==========================  ==================================  =================================================

The damaged views are a LEF pin moved to another edge, a model's setup arc
made 200 ps late, a supply pin on the other supply, and a SPEF cut in half
beside a missing shift SDC. The damaged endpoint of the margin check is the
one with the most slack at global route.

``make ci`` runs the sign-off function group, the X-check, the strict
antenna check's two cases, the flow through
global placement with the floorplan check and its damaged case, and early
sign-off of the placed database. ``make signoff`` runs every stage to the
GDS, the own checks on the final layout with their bad inputs (the strict
antenna check in the background, beside sign-off), the hand-off
views with their damaged copies, the layer RC and margin checks, and then the
machine's ``signoff run`` on both modes and every corner with 8 jobs. The two
records of the layer RC and margin checks name the run after ``RUN_NAME``
(``make signoff RUN_NAME=NAME``) and the commit. ``make signoff RECORD=1``
also records the run's figures in ``runs/signoff.csv``. Sign-off's own checks
are its own and are not described here.

7 Block-specific scripts
========================

Most scripts carry over to another SG13G2 block unchanged. The parts that
hold Derby-DMAP's own floorplan, macros, pins, fence and scan chains, and
what another block sets in their place, are given below.

============================  ========================================  ==========================================
Script or setting             Derby-DMAP                                Another block
============================  ========================================  ==========================================
flow/settings.tcl             design name, SRAM masters, corners        its own design name and macro masters
flow/flow.mk, KIT_FILES       the two SRAM LEF and Liberty views        the views of its own macros
flow/synth.tcl                top name and SRAM black boxes             its own top and macros
flow/floorplan.tcl            frozen core of 4961 sites by 450 rows     its own outline
flow/macro_place.tcl          octave rows, capture SRAMs, halos,        its own macro places, or a script that
                              blockages, octave fence                   only cuts rows where it has no macro
flow/pin_place.tcl            port groups on three edges                its own port order and edges
flow/power_grid.tcl           SRAM grids, 150 um feed pitch             its own macro grids and the chip's feed
                                                                        pitch
flow/scan.tcl                 scan twins of four flops                  the twins of the flops that it maps to
flow/global_place.tcl         7 clk_core chains, 1 clk_reg chain        its own chain count for each clock
flow/cts.tcl                  SRAM clock lead of 0.75 ns, root          its own lead from its macros' timing, or
                              buffers on clk_core and clk_reg           none, and its own clock ports
flow/clock_targets.tcl        clock targets and lead offsets fitted     starting values, then its own fit from
                              on this block (section 5.7)               its first extracted run
flow/backend.mk, VIEW_FILES   the view file names                       its own design name
checks/views_netlist.py,      design name                               its own design name
tests/cases/views/damage.py
checks/insertion.tcl          2.7 ns insertion, 0.7 to 0.8 ns lead      its own limits
flow/layer_rc.tcl             fitted on this block                      ``make rc-seed``, then ``make rc-fit``
                                                                        after its first extraction
flow/stage_margins.tcl        this block's table                        ``make margins-seed``, then
                                                                        ``make margins``
constraints/\*.sdc            clocks, ports, crossings, modes           its own
checks/floorplan.tcl          this block's floorplan targets            its own targets
============================  ========================================  ==========================================

The fence procedure (``adopt_fenced_cells``) and the antenna repair inside
fences do nothing on a block without regions. The tech set-up, flow/procs.tcl,
the global route, the detailed route, the finish stage, flow/views.tcl and the
two fitting scripts hold nothing of Derby-DMAP beyond the design name and
macro masters read from flow/settings.tcl.

8 Run time, threads and memory
==============================

The figures below were measured on runs signoff_third and signoff_fifth.
OpenROAD prints no total time or memory for a stage, so the time of a stage
is the span between the database that it saved and that of the stage before
it, taken from the file times in the run's build folder, which includes
make's hashing. The eco stage of signoff_fifth is timed from the rewrite of
its script's hash, when make started it. Memory is the peak that the
detailed router reports in the stage's log, which covers the process up to
that point only, and Yosys's own peak for synthesis (ABC runs as a process of
its own and is not counted). Every OpenROAD stage ran with 8 threads
(``ORD-0030`` in each log), and in the detailed router the CPU time was about
six times the elapsed time. Run signoff_fifth continued from the routed
database of signoff_third, so its stages up to route are those of
signoff_third.

==============  ==============  ============  =======  ============================
Stage           Run             Time          Threads  Peak memory
==============  ==============  ============  =======  ============================
tech            signoff_third   under 1 s     1        not measured
synth           signoff_third   21.6 s        1        193 MB (Yosys)
scan            signoff_third   2.3 s         8        not measured
floorplan       signoff_third   1.0 s         8        not measured
macro_place     signoff_third   1.0 s         8        not measured
pin_place       signoff_third   1.0 s         8        not measured
power_grid      signoff_third   12.1 s        8        not measured
global_place    signoff_third   7 min 14 s    8        not measured
detail_place    signoff_third   1 min 20 s    8        not measured
cts             signoff_third   4 min 8 s     8        not measured
groute          signoff_third   7 min 30 s    8        767 MB (pin access)
route           signoff_third   58 min 50 s   8        6,072 MB (detailed router)
eco             signoff_third   29 min 12 s   8        5,983 MB (detailed router)
finish          signoff_third   2 min 40 s    8        not measured
eco             signoff_fifth   56 min 14 s   8        6,065 MB (detailed router)
finish          signoff_fifth   2 min 46 s    8        not measured
==============  ==============  ============  =======  ============================

In run signoff_third ``make finish`` took 1 h 51 min from an empty build,
and the whole ``make signoff`` about 3 h 4 min. The steps after the flow took
the times below, measured the same way from their logs. Their memory was not
measured.

=================================  ==============  ============
Step                               Run             Time
=================================  ==============  ============
Clock slew and insertion checks    signoff_third   3 min 4 s
Bad layouts of the own checks      signoff_third   21 min 39 s
Floorplan check, final layout      signoff_third   13 s
Scan shift with its bad chains     signoff_third   2 min 10 s
X-check with its broken cases      signoff_third   1 min 18 s
signoff run, 8 jobs                signoff_third   44 min 22 s
=================================  ==============  ============

Run release_1_0_b, the release 1.0 run, took 3 hours 43 minutes of wall
time for ``make signoff`` from an empty build at commit 1ece698. Until its
clock tree stage ended, clock tree and global route trials ran beside it
with 3 to 8 threads, and afterwards only a few minutes of measurement runs.
Its stage times below are taken the same way from its file times. The
detailed router's peak was 6,218 MB in the route stage and 7,124 MB in the
ECO, and global route's pin access peaked at 773 MB.

=================  ==============  ============  =======
Stage              Run             Time          Threads
=================  ==============  ============  =======
synth to power     release_1_0_b   38 s          1 to 8
grid
global_place       release_1_0_b   7 min 48 s    8
detail_place       release_1_0_b   3 min 6 s     8
cts                release_1_0_b   20 min 58 s   8
groute             release_1_0_b   11 min 28 s   8
route              release_1_0_b   51 min 14 s   8
eco, three rounds  release_1_0_b   1 h 24 min    8
finish             release_1_0_b   1 min 42 s    8
own checks and     release_1_0_b   42 min        8 jobs
sign-off
=================  ==============  ============  =======

Of the steps after the flow, the bad layouts of the own clock checks took
1,544 s, the views 291 s and their damaged copies 191 s, the layer RC check
64 s, the margin check 6 s, and the sign-off run 2,519 s with 8 jobs, 2,352 s
of it in DRC. Run release_1_0, at the flow of 63f0c73 and beside another
full run, had taken 3 hours 58 minutes, with the route stage at 54 min 35 s
and the ECO at 1 h 7 min.

Run release_1_1, the first ``make signoff`` of the planned tree with its
gate trunk, from an empty build at commit 53fe72f, took 4 hours 54 minutes
to the GDS (runs/release_1_1.rst). Run release_1_1_b started from an empty
build at commit b2aa77d and built the same stages to the routed database,
report for report; a trial ECO ran beside its route stage, so that up to 16
threads shared the 15 cores. Its ECO ran twice: a session's end stopped the
first in its third round, after at least 3 h 17 min, and the one below ran
again from the start on the same routed database, with the clock estimate
report and two trials beside it for part of the time.

=================  ===============  ===============  ===============  =======
Stage              release_1_1      release_1_1_b    eco_lead_trial   Threads
=================  ===============  ===============  ===============  =======
synth to power     1 min 42 s       1 min 27 s                        1 to 8
grid
global_place       16 min 21 s      12 min 5 s                        8
detail_place       7 min 4 s        6 min 3 s                         8
cts                48 min 15 s      42 min 11 s                       8
groute             22 min 27 s      17 min 15 s                       8
route              2 h 1 min        2 h 15 min                        8
eco                1 h 14 min,      4 h 0 min,       3 h 22 min,      8
                   one round        three rounds     three rounds
finish             2 min 5 s        2 min 36 s                        8
sign-off           5,201 s          5,354 s          5,413 s (-j 7)   8 jobs
=================  ===============  ===============  ===============  =======

The clock tree stage searched three SRAM leads again after its repair and so
repaired twice. The first detailed route needed 18 iterations, nine of them
for its last 16 markers, and three antenna rounds. Every ECO round's reroute
costs a whole-block pin access (about 6 minutes at 8 threads) and a first
router pass over the whole die, and a diode round costs both again: in
trial eco_lead_trial the second round rerouted 30 nets and took 17 minutes
of detailed route and about 20 of diode round. The causes of the longer
tree and route stages against release 1.0 have not been traced. A whole
``make signoff`` of this flow, with an ECO of three rounds and sign-off's
87 minutes, takes about seven and a half hours.

Release_1_1_b's stage logs were traced for release 1.2 (runs/run_time.rst).
Every router call passes over the whole die at least twice and redoes pin
access, its route stage made four calls and its ECO nine, and detailed
placement and the tree stage repaired setup against margins that no
placement reached. The refitted margins took the tree stage from 42 to 11
minutes in trial trial_a12, and the ECO with one call a round and one
antenna repair at the end took 1 h 44 min with three calls in trial
eco_calls, against 4 h 0 min. Its first round's router call (55 minutes)
and the route stage's first call (about an hour) remain the limiting steps.

Run release_1_2_b, the release 1.2 run, took 3 h 10 min (11,384 s) to the
GDS from an empty build at commit 180077e, with bench and coverage runs
beside the first 15 minutes and CI beside its route stage. Its stage times
are given below, taken the same way.

=================  ===============  =======
Stage              release_1_2_b    Threads
=================  ===============  =======
synth to power     40 s             1 to 8
grid
global_place       9 min 1 s        8
detail_place       4 min 31 s       8
cts                17 min 38 s      8
groute             11 min 11 s      8
route              1 h 49 min       8
eco                35 min 42 s,     8
                   two rounds
finish             1 min 27 s       8
sign-off           3,665 s          8 jobs
=================  ===============  =======

Its detailed route took 93 minutes, 20 iterations of them for its last
marker, and two antenna rounds. The tree stage's setup repair against the
2.06 ns margin took 993 s. The bad layouts of the own clock checks took
2,474 s beside the sign-off run.

Run release_1_3, the release 1.3 run, took the stages to detailed route
from release_1_2_b's build. Its ECO took 47 min 54 s for two rounds, of
which the antenna repair's router call after the rounds took 22 minutes
against 11 in release_1_2_b, finish 1 min 23 s, and sign-off 3,084 s at 8
jobs beside the own checks, whose bad clock layouts took 1,655 s.

The ECO of signoff_fifth took nearly twice as long as that of
signoff_third. It rerouted 113 nets against 84, and the cause of the
difference in time has not been traced. The finish times include the
Liberty models and mode SDC that ``make views`` now writes. ``make ci``,
``make rc-fit``, ``make margins``, ``make views`` with its damaged copies,
``make rc-check`` and ``make margins-check`` were not part of either run and
their cost is not measured. Both runs predate the stage margins, the clock
spacing rule and the present repair order at global route, so their times
from detailed placement on need not hold for later runs.

9 Figures that follow the tables
================================

flow/layer_rc.tcl and flow/stage_margins.tcl are rewritten whenever a run is
fitted, and the following figures of this document must then be read again:

- The in-use capacitance and resistance of section 5.4, the run that the
  table was fitted on, its net count, the previous table's error and the
  per-net spread.
- The margins in use of section 5.5, the run that they come from, and its
  endpoint counts.
- The results of global route, detailed route, ECO and finish quoted in
  sections 4.9 to 4.12, which a new table changes.
- The run times of section 8 from global placement on, which a new margin
  changes.
