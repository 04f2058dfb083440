# =============================================================================
# flat_tree.tcl : clk_reg without its tree, for the slew check
# =============================================================================
# Usage: openroad -no_init -exit tests/cases/clock_slew/flat_tree.tcl
# Writes $FLOW_DIR/cases/flat_tree.odb from the final layout, with the buffers
# of the clk_reg tree removed, every sink on the port's net and that net routed
# again. checks/clock_slew.tcl must fail on it.

source flow/settings.tcl
set_thread_count 8
load_stage $flow_dir/final.odb

set block [ord::get_db_block]
set root [[$block findBTerm clk_reg] getNet]

global_route -start_incremental
set buffers {}
set sinks {}
set nets [list $root]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lappend nets [[$inst findITerm X] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
if {![llength $buffers]} { error "no clk_reg tree buffer found" }

foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
}
foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root} { odb::dbNet_destroy $net }
}
if {[$root getWire] ne "NULL"} { odb::dbWire_destroy [$root getWire] }
global_route -end_incremental
detailed_route -droute_end_iter 20
puts "flat_tree: [llength $buffers] buffers removed, [llength $sinks] sinks on clk_reg"

file mkdir $flow_dir/cases
write_db $flow_dir/cases/flat_tree.odb
