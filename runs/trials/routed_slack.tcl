# =============================================================================
# routed_slack.tcl : setup and hold at slow on a routed database's extraction
# =============================================================================
# Usage, from the repository, after checks/insertion.tcl has extracted the
# same database into $FLOW_DIR/checks/insertion/slow.spef:
#   FLOW_DIR=F CHECK_ODB=F/route.odb openroad -no_init -exit runs/trials/routed_slack.tcl
# Prints the worst setup and hold slack and the setup TNS in mode func at the
# slow corner, as a routed database stands before the ECO.
source flow/settings.tcl
source flow/procs.tcl
set_thread_count 4

set spef $flow_dir/checks/insertion/slow.spef
if {![file exists $spef]} {
    puts "routed_slack: $spef is missing"
    exit 1
}
read_db $::env(CHECK_ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${octave_master}_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${capture_master}_slow_1p08V_125C.lib
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc

puts [format "ROUTED_SLACK setup %.3f tns %.3f hold %.3f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -format end -path_group clk_core
