# =============================================================================
# route.tcl : global route, repair, antennas, fill and detailed route
# =============================================================================

source flow/settings.tcl
set_thread_count 8
load_stage $flow_dir/cts.odb
source flow/layer_rc.tcl
source flow/stage_margins.tcl
set ::clock_tree_built 1
read_constraints {constraints/func.sdc constraints/flow.sdc}

set block [ord::get_db_block]
set tech_db [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Repair buffers on nets that cross the SRAM rows are clamped to the core's
# edge and stick out of it. Pulled inside, they fall within a fence's reach and
# join it, where the legalizer finds rows.
proc pull_into_core {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$box getDX])}]
        set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$box getDY])}]
        if {$inside_x != $x || $inside_y != $y} { $inst setLocation $inside_x $inside_y }
    }
}

# Diodes go beside the pins that they protect, which in the octave channel is
# inside an exclusive fence that they are not members of. The fences open for
# antenna repair, and the diodes then join the fence they stand in.
proc repair_antennas_in_fences {args} {
    set block [ord::get_db_block]
    set exclusive {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            lappend exclusive $region
            $region setRegionType INCLUSIVE
        }
    }
    repair_antennas sg13g2_antennanp {*}$args
    adopt_fenced_cells
    foreach region $exclusive {
        $region setRegionType EXCLUSIVE
    }
}

proc write_endpoint_slacks {file} {
    set handle [open $file w]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack < 1e6} { puts $handle "[get_full_name $pin] [format %.4f $slack]" }
    }
    close $handle
}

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

# Metal2 carries most pin access, so it keeps the most room. The stock 0.65
# and 0.50 left Metal2 a third of its tracks and the router did not converge.
foreach {layer adjustment} {
    Metal2 0.45
    Metal3 0.35
    Metal4 0.10
    Metal5 0.10
} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
pin_access
route_globally -congestion_iterations 30 -verbose \
    -congestion_report_file $flow_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------
repair_design
global_route -start_incremental
pull_into_core
adopt_fenced_cells
detailed_placement
route_globally -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $stage_margin(groute) -repair_tns 100

# Delay cells serve hold repair alone, as in the clock tree stage.
set hold_margin 0.10
set hold_only {}
foreach cell [get_lib_cells */sg13g2_buf_*] {
    if {[get_name $cell] ni $tech(hold_cells)} { lappend hold_only [get_name $cell] }
}
set hold_only [lsort -unique $hold_only]
set_dont_use $hold_only
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $hold_margin
set_dont_use $tech(dont_use)
unset_dont_use $hold_only

global_route -start_incremental
pull_into_core
adopt_fenced_cells
detailed_placement
route_globally -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair_timing.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# Layer jumpers only: a diode beside one pin in the octave channel found no
# legal site and stopped the stage. Diodes follow after detailed routing.
repair_antennas_in_fences -iterations 5 -ratio_margin 20 -jumper_only
check_placement

estimate_parasitics -global_routing
set handle [open $flow_dir/reports/groute.txt w]
close $handle
report_tns >> $flow_dir/reports/groute.txt
report_wns >> $flow_dir/reports/groute.txt
report_worst_slack -min >> $flow_dir/reports/groute.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/reports/groute.txt
report_design_area >> $flow_dir/reports/groute.txt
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

write_guides $flow_dir/route.guide
save_stage groute

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break M1.b. Placed before detailed
# routing, the fill is routed around and stays clean.
filler_placement $tech(fill_cells)
check_placement

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set route_arguments [list \
    -output_drc           $flow_dir/reports/route_drc.rpt \
    -output_maze          $flow_dir/reports/route_maze.log \
    -droute_end_iter      64 \
    -verbose              1]
detailed_route {*}$route_arguments

# Diodes where the routed wires still break the antenna rules, then route again
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    remove_fillers
    if {[catch {repair_antennas_in_fences -iterations 1 -ratio_margin 10} message]} {
        puts "antenna repair stopped: $message"
        pull_into_core
        adopt_fenced_cells
        detailed_placement
    }
    filler_placement $tech(fill_cells)
    detailed_route {*}$route_arguments
    incr rounds
}

set markers [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $flow_dir/reports/route_antennas.txt]
set handle [open $flow_dir/reports/route.txt w]
puts $handle "router violations: $markers"
puts $handle "antenna violations: $antennas"
close $handle
report_design_area >> $flow_dir/reports/route.txt

save_stage route
