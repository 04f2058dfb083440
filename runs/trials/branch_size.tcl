# =============================================================================
# branch_size.tcl : script of trial branch_size (runs/clock_estimate.rst)
# =============================================================================
# On trial branch_spacing's database (ndr.odb in FLOW_DIR), gives octave SRAM
# 3's clock buffer the strongest size, legalizes it, routes its nets again
# and prints the SRAM leads on an extraction at slow. Run from the project's
# root:  FLOW_DIR=DIR openroad -no_init -exit runs/trials/branch_size.tcl
source flow/settings.tcl
source flow/procs.tcl
set_thread_count 7
load_stage $flow_dir/ndr.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set T $flow_dir
source runs/trials/leads.tcl
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
global_route -start_incremental
set target [$block findInst sram_clock_buffer_5]
set locked {}
foreach inst [$block getInsts] {
    if {$inst ne $target && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
replace_cell [get_cells sram_clock_buffer_5] sg13g2_buf_16
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
foreach it [$target getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    puts "reroute [$net getName]"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $T/reports/size_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $tech(fill_cells)
global_connect
puts "router violations: [drt::detailed_route_num_drvs]"
puts "antenna violations: [check_antennas]"
write_db $T/size.odb
extract_corners $T/size_ {slow 1.12}
read_spef $T/size_slow.spef
leads after_size
