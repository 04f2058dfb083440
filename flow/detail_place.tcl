# =============================================================================
# detail_place.tcl : setup repair and legal placement
# =============================================================================

source flow/settings.tcl
source flow/procs.tcl
load_stage $flow_dir/global_place.odb
read_constraints {constraints/func.sdc constraints/flow.sdc}

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_setup $stage_margin(place) -max_utilization 70

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
adopt_fenced_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_supplies
check_constrained

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_endpoint_slacks $flow_dir/reports/endpoints_place.txt
save_stage detail_place
