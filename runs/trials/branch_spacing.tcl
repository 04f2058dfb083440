# =============================================================================
# branch_spacing.tcl : script of trial branch_spacing (runs/clock_estimate.rst)
# =============================================================================
# Gives the long branch nets of octave SRAMs 0 and 3 the clock tree's
# non-default rule of the root nets (double spacing), routes them again on a
# routed database and prints the SRAM leads and the nets' capacitance on an
# extraction at slow. Run from the project's root:
#   FLOW_DIR=DIR [BASELINE=1] openroad -no_init -exit runs/trials/branch_spacing.tcl
# where DIR holds route.odb and tech/ of a run; it writes ndr.odb there.
source flow/settings.tcl
source flow/procs.tcl
set_thread_count 7
load_stage $flow_dir/route.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set T $flow_dir
source runs/trials/leads.tcl
set nets {sram_clock_buffer_2_feed_net sram_clock_buffer_2_repeat_net sram_clock_buffer_5_feed_net sram_clock_buffer_5_repeat_net}
set scene [sta::find_scene slow]
# The baseline is a run of its own (BASELINE=1), since a session must not
# route again after an extraction.
if {[info exists ::env(BASELINE)]} {
    extract_corners $T/base_ {slow 1.12}
    read_spef $T/base_slow.spef
    leads baseline
    foreach n $nets { puts [format "CAP baseline %s %.1f fF" $n [expr {[[get_nets $n] wire_capacitance $scene max]*1e15}]] }
    exit
}
set rule [[$block findNet net34207] getNonDefaultRule]
puts "rule [$rule getName]"
global_route -start_incremental
foreach name $nets {
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    # a load pin off and on again marks the net for the incremental global route
    foreach it [$net getITerms] {
        if {[$it isInputSignal]} { $it disconnect; $it connect $net; break }
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $T/reports/ndr_drc.rpt -droute_end_iter 64 -verbose 1
puts "router violations: [drt::detailed_route_num_drvs]"
puts "antenna violations: [check_antennas]"
write_db $T/ndr.odb
extract_corners $T/ndr_ {slow 1.12}
read_spef $T/ndr_slow.spef
leads after
foreach n $nets { puts [format "CAP after %s %.1f fF" $n [expr {[[get_nets $n] wire_capacitance $scene max]*1e15}]] }
