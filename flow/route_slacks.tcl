# =============================================================================
# route_slacks.tcl : endpoint slacks of the routed database before any ECO
# =============================================================================
# Usage: openroad -no_init -exit flow/route_slacks.tcl
# Extracts build/flow/route.odb as the ECO's first round does and writes each
# endpoint's setup slack, timed as the final report times
# the layout (func.sdc alone), to reports/endpoints_routed.txt. The stage
# margins are fitted and checked against these slacks, which no ECO repair has
# touched yet.

source flow/settings.tcl
source flow/procs.tcl
set_thread_count 8

set work_dir $flow_dir/route_extract
set output   $flow_dir/reports/endpoints_routed.txt

# Extraction drops the router's patches from the database, so it runs in a
# session of its own and the timing session reads the database again.
if {[info exists ::env(ROUTE_EXTRACT)]} {
    read_db $flow_dir/route.odb
    extract_corners $work_dir/route_ [dict filter $capacitance_scale key slow fast]
    exit
}

file delete -force $work_dir $output
file mkdir $work_dir $flow_dir/logs $flow_dir/reports
exec env ROUTE_EXTRACT=1 openroad -no_init -exit flow/route_slacks.tcl >& $flow_dir/logs/route_extract.log

read_db $flow_dir/route.odb
read_timing_views
# A flat layout may carry slashes in its names, so the divider is the file's own.
foreach corner {slow fast} {
    set spef $work_dir/route_$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc

report_parasitic_annotation
report_worst_slack -max
write_endpoint_slacks $output.tmp
file rename -force $output.tmp $output
