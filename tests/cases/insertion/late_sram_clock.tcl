# =============================================================================
# late_sram_clock.tcl : SRAM clock pins on leaf nets, for the insertion check
# =============================================================================
# Usage: openroad -no_init -exit tests/cases/insertion/late_sram_clock.tcl
# Writes $FLOW_DIR/cases/late_sram_clock.odb from the final layout, with every
# SRAM clock pin moved from its leading buffer to the leaf net of the nearest
# flop, and those nets routed again. checks/insertion.tcl must fail on it.

source flow/settings.tcl
set_thread_count 8
load_stage $flow_dir/final.odb

set block [ord::get_db_block]

# Leaf nets: clock nets that reach a flop's clock pin
set leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] getName] in $tech(clock_gates)} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y [$clock getNet]]
}

global_route -start_incremental
set moved 0
set touched {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term {A_CLK B_CLK} {
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
            list [expr {abs([lindex $leaf 0] - $pin_x) + abs([lindex $leaf 1] - $pin_y)}] [lindex $leaf 2]
        }]] 0 1]
        lappend touched [$iterm getNet] $nearest
        $iterm disconnect
        $iterm connect $nearest
        incr moved
    }
}
if {!$moved} { error "no SRAM clock pin found" }

foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -droute_end_iter 20
puts "late_sram_clock: $moved SRAM clock pins moved to leaf nets"

file mkdir $flow_dir/cases
write_db $flow_dir/cases/late_sram_clock.odb
