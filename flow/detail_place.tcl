# =============================================================================
# detail_place.tcl : setup repair and legal placement
# =============================================================================

source flow/settings.tcl
load_stage $flow_dir/global_place.odb
read_constraints {constraints/func.sdc constraints/flow.sdc}

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_utilization 70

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
save_stage detail_place
