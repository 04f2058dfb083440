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
# routing, the fill is routed around and stays clean. Without it, and with
# the global route's diodes, trial route_nofill had 88 markers after
# iteration 9, where trial lead_aims on the same placement had 36.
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
note_time "detailed route"

# Diodes where the routed wires still break the antenna rules, then route again
antenna_rounds $route_arguments 3

set markers [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $flow_dir/reports/route_antennas.txt]
set handle [open $flow_dir/reports/route.txt w]
puts $handle "router violations: $markers"
puts $handle "antenna violations: $antennas"
close $handle
append_report $flow_dir/reports/route.txt report_design_area
save_stage route
