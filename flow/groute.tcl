# =============================================================================
# groute.tcl : global route, repair on its parasitics and antenna jumpers
# =============================================================================

source flow/settings.tcl
source flow/procs.tcl
set_thread_count 8
load_stage $flow_dir/cts.odb
set ::clock_tree_built 1
read_constraints {constraints/func.sdc constraints/flow.sdc}

set block [ord::get_db_block]
set tech_db [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Global routing stops the stage on any overflow, keeping the database for the
# congestion map. An incremental round prints no congestion table, and fails
# by itself where it leaves overflow.
proc route_globally {args} {
    global flow_dir
    utl::teeStringBegin
    set failed [catch {global_route {*}$args} message]
    set output [utl::teeStringEnd]
    set overflow [expr {"-end_incremental" in $args ? 0 : -1}]
    foreach line [split $output \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} { set overflow $total }
    }
    if {$failed || $overflow != 0} {
        write_db $flow_dir/groute_failed.odb
        error "global route: overflow $overflow $message"
    }
}

# -----------------------------------------------------------------------------
# Tracks and layers
# -----------------------------------------------------------------------------
# Signals use Metal1 to Metal5 on the cells' own grid, 0.48 um across and
# 0.42 um up, which the floorplan laid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech_db findLayer $layer]]
    if {$grid eq "NULL"} { error "$layer has no tracks" }
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    if {$x_step != round(0.48 * $dbu) || $y_step != round(0.42 * $dbu)} {
        error "$layer tracks step [expr {double($x_step) / $dbu}] by [expr {double($y_step) / $dbu}] um"
    }
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_layer_adjustments

# -----------------------------------------------------------------------------
# Macro diodes
# -----------------------------------------------------------------------------
# A diode beside every SRAM input and every gate that an SRAM output drives
# (flow/macro_diodes.tcl), placed before the first global route so that the
# router joins each on its pin's own layer. Diodes in the octave channel join
# its fence; all are legalized with the rest.
source flow/macro_diodes.tcl
set macro_diodes [place_macro_diodes]
legalize
global_connect
check_placement
puts "macro diodes placed: $macro_diodes"
note_time "macro diodes"

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
pin_access
route_globally -congestion_iterations 30 -verbose \
    -congestion_report_file $flow_dir/reports/congestion.rpt
note_time "global route"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------
# Slew and load keep a quarter in hand: after detailed routing and the ECO of
# the first routed run, extraction still found 39 pins up to 1.51 ns against
# 1.2 and SRAM read-data pins up to 100 fF against 64.
# Design repair judges the placement estimate and leaves its cells to the
# legalization below. On global-route parasitics it legalized its own
# long-wire buffers, 23 of which stood over the SRAM rows or at the core's
# top edge with no free site within reach, and the stage stopped (DPL-0036).
# The incremental global route starts first, so that it follows the new nets.
set design_margins {-slew_margin 25 -cap_margin 25}
estimate_parasitics -placement
global_route -start_incremental
repair_design {*}$design_margins
legalize
route_globally -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
# Plain setup repair: here the chained rebuffer cells that repair_setup
# removes were mostly repeaters, and taking them out cost 0.37 ns. Buffer
# removal is skipped, as in the clock tree stage.
repair_timing -setup -setup_margin $stage_margin(groute) -repair_tns 100 -skip_buffer_removal

# Hold repair follows setup repair. A last design repair then mends the slew
# and load of the nets that either repair lengthened or left weak.
repair_hold 0.10
estimate_parasitics -placement
global_route -start_incremental
repair_design {*}$design_margins
legalize
route_globally -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair_timing.rpt
note_time "repair"

# Repair buffers can take an SRAM pin or an SRAM output's gate onto a new
# net, away from its diode: those pins get a diode of their own now.
set macro_diodes [place_macro_diodes]
if {$macro_diodes} {
    global_route -start_incremental
    legalize
    global_connect
    route_globally -end_incremental -congestion_report_file $flow_dir/reports/congestion_macro_diodes.rpt
}
puts "macro diodes added after repair: $macro_diodes"
set missing [macro_diodes_missing]
if {[llength $missing]} {
    write_db $flow_dir/groute_failed.odb
    error "[llength $missing] SRAM pins or SRAM-driven gates have no diode beside them: [lrange $missing 0 9]"
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# Layer jumpers first, then diodes on the nets that jumpers leave over the
# limit, so that detailed routing starts with few antenna nets: each round
# after it costs a whole router call. A diode beside one pin in the octave
# channel found no legal site inside the repair (DPL-0036), so the diodes
# are then legalized with the fences opened, under an incremental global
# route. The repair itself runs outside one: inside, it crashed in the
# router's maze (GRT-0183) and the route could not be closed (GRT-0172).
repair_antennas_in_fences -iterations 5 -ratio_margin 20 -jumper_only
note_time "antenna jumpers"
# Diodes that the fences adopt after the repair stand at their neighbours'
# centre and need the same legalization.
set failed [catch {repair_antennas_in_fences -iterations 5 -ratio_margin 20 -diode_only} message]
if {$failed} { puts "antenna diodes: $message" }
if {$failed || [catch check_placement]} {
    global_route -start_incremental
    legalize
    route_globally -end_incremental -congestion_report_file $flow_dir/reports/congestion_antenna.rpt
}
check_placement
note_time "antenna diodes"

estimate_parasitics -global_routing
set handle [open $flow_dir/reports/groute.txt w]
close $handle
append_report $flow_dir/reports/groute.txt report_tns
append_report $flow_dir/reports/groute.txt report_wns
append_report $flow_dir/reports/groute.txt report_worst_slack -min
append_report $flow_dir/reports/groute.txt report_check_types -max_slew -max_capacitance -max_fanout -violators
append_report $flow_dir/reports/groute.txt report_design_area
append_report $flow_dir/reports/groute.txt report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 3
append_report $flow_dir/reports/groute.txt report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 3
write_endpoint_slacks $flow_dir/reports/endpoints_groute.txt

# Global-route length of every net on each layer, for the RC fit
set lengths $flow_dir/reports/groute_wire_length.csv
suppress_message GRT 241
grt::create_wl_report_file $lengths 1
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
        grt::report_net_wire_length $net 1 0 1 $lengths
    }
}
unsuppress_message GRT 241

# Detailed routing starts only on a clock that meets its targets on the
# global-route parasitics. CLOCK_TARGETS=report lets a run go on to measure
# the shift to extraction of a new tree, whose targets are starting values;
# the run's record must say so.
estimate_parasitics -global_routing
source flow/clock_targets.tcl
set misses [judge_clock groute $flow_dir/reports/groute_clock.txt]

# The planned crossing must take its gap, not a way round the row. The
# crossing count and its route stop the stage even where the targets are
# only reported.
set structure [lsearch -all -inline -glob $misses "*cross the south octave row"]
set miss [judge_crossing_route $lengths $flow_dir/reports/groute_clock.txt]
if {$miss ne ""} { lappend structure $miss }
if {[llength $structure]} {
    write_db $flow_dir/groute_failed.odb
    error "clock at global route: [join $structure {; }]"
}
if {[llength $misses]} {
    if {[info exists ::env(CLOCK_TARGETS)] && $::env(CLOCK_TARGETS) eq "report"} {
        puts "clock at global route, reported only (CLOCK_TARGETS=report): [join $misses {; }]"
    } else {
        write_db $flow_dir/groute_failed.odb
        error "clock at global route: [join $misses {; }]"
    }
}

write_guides $flow_dir/route.guide
save_stage groute

