# =============================================================================
# route.tcl : fill, detailed route and antenna diodes
# =============================================================================

source flow/settings.tcl
source flow/procs.tcl
set_thread_count 8
load_stage $flow_dir/groute.odb
set ::clock_tree_built 1
read_constraints {constraints/func.sdc constraints/flow.sdc}
set block [ord::get_db_block]

# The saved database holds the global route's guides, antenna jumpers included.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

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

# Diodes where the routed wires still break the antenna rules, then route again.
# The diodes' pins need global-route guides: without the incremental global
# route around the repair, the first routed run left 51 nets with diodes
# unconnected (sign-off parasitics and antenna checks).
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    global_route -start_incremental
    if {[catch {repair_antennas_in_fences -iterations 1 -ratio_margin 10} message]
        && [catch legalize]} {
        # Diodes without a legal site are taken out again, and the rounds end
        # with the violations reported.
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} { odb::dbInst_destroy $inst }
        }
        global_route -end_incremental
        puts "antenna repair stopped: $message"
        filler_placement $tech(fill_cells)
        break
    }
    # Every net that gained a diode is routed again from its new guides.
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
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
append_report $flow_dir/reports/route.txt report_design_area
save_stage route
