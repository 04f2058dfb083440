# =============================================================================
# insertion.tcl : core insertion delay and SRAM clock lead
# =============================================================================
# Usage: openroad -no_init -exit checks/insertion.tcl
# Reads $CHECK_ODB (default $FLOW_DIR/final.odb) at the slow corner in mode
# func and exits 1 where a clk_core sink is reached later than the insertion
# limit, or an SRAM clock pin leads its flops by less or more than the window.

source flow/settings.tcl
source flow/procs.tcl
set_thread_count 8

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/final.odb"}]
set work_dir $flow_dir/checks/insertion
file mkdir $work_dir

set insertion_limit 2.7
set lead_window {0.70 0.80}

# -----------------------------------------------------------------------------
# Slow corner with extracted parasitics
# -----------------------------------------------------------------------------
# Nominal rules with the capacitance spread of the kit's other rule sets for
# the slow corner (flow/procs.tcl).
read_db $database
if {[catch {extract_corners $work_dir/ [dict filter $capacitance_scale key slow]} message]} {
    puts "insertion: $message"
    exit 1
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${octave_master}_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${capture_master}_slow_1p08V_125C.lib
read_spef $work_dir/slow.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set failures {}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# -----------------------------------------------------------------------------
# Insertion delay to every sink
# -----------------------------------------------------------------------------
# Sinks are register and macro clock pins; clock gates pass the clock on.
set sinks {clk_core {} clk_reg {}}
foreach pin [get_pins -hierarchical * -filter is_register_clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $tech(clock_gates)} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend failures "[get_full_name $pin]: clocked by [llength $clocks] clocks"
        continue
    }
    set tree [expr {[[sta::sta_to_db_inst $cell] getGroup] eq "NULL" ? "main" : "channel"}]
    dict lappend sinks [get_name $clocks] [list [arrival $pin] [get_full_name $pin] \
        [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}] $tree]
}

set rows {}
dict for {clock entries} $sinks {
    if {![llength $entries]} {
        lappend failures "$clock reaches no sink"
        continue
    }
    set sorted [lsort -real -index 0 $entries]
    set times [lmap entry $sorted {lindex $entry 0}]
    lassign [lindex $sorted end] latest latest_pin
    lassign [lindex $sorted 0] earliest earliest_pin
    set registers {}
    foreach entry $sorted {
        if {![lindex $entry 2]} { lappend registers [lindex $entry 0] }
    }
    lappend rows [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock [llength $sorted] $earliest [mean $times] $latest \
        [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}] $latest_pin]
    if {$clock eq "clk_core"} {
        foreach entry $sorted {
            if {[lindex $entry 0] > $insertion_limit} {
                lappend failures [format "%s: insertion %.3f ns over %.1f ns" [lindex $entry 1] [lindex $entry 0] $insertion_limit]
            }
        }
    }
}

# Latest clk_core register of each tree: the octave fence's and the rest
set subtree_rows {}
set subtrees {}
foreach entry [dict get $sinks clk_core] {
    lassign $entry at name macro tree
    if {$macro} continue
    if {![dict exists $subtrees $tree] || $at > [lindex [dict get $subtrees $tree] 0]} {
        dict set subtrees $tree [list $at $name]
    }
}
dict for {tree latest} $subtrees {
    lappend subtree_rows [format "%-9s %8.3f  %s" $tree {*}$latest]
}

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------
# The lead is the mean clock arrival of the registers that feed the macro's
# inputs or take its outputs (neighbour_clock_pins, flow/procs.tcl), less the
# arrival at the macro's clock pin.
set lead_rows {}
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set neighbours [neighbour_clock_pins $inst]
    if {![llength $neighbours]} {
        lappend failures "[$inst getName]: no registers around the macro"
        continue
    }
    set flops [mean [lmap pin $neighbours {arrival $pin}]]
    foreach term {A_CLK B_CLK} {
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL"} continue
        incr macro_pins
        set pin [get_pins [$inst getName]/$term]
        if {[$iterm getNet] eq "NULL" || ![llength [get_property $pin clocks]]} {
            lappend failures "[$inst getName]/$term: no clock"
            continue
        }
        set at [arrival $pin]
        set lead [expr {$flops - $at}]
        lappend lead_rows [format "%-40s %8.3f %8.3f %8.3f %6d" [$inst getName]/$term $at $flops $lead [llength $neighbours]]
        if {$lead < [lindex $lead_window 0] || $lead > [lindex $lead_window 1]} {
            lappend failures [format "%s/%s: lead %.3f ns outside %.2f to %.2f ns" [$inst getName] $term $lead {*}$lead_window]
        }
    }
}
if {!$macro_pins} { lappend failures "no SRAM clock pin found" }

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# A bad input's report is kept apart from the final layout's.
set report $flow_dir/reports/insertion.txt
if {[file normalize $database] ne [file normalize $flow_dir/final.odb]} {
    set report $flow_dir/reports/insertion_[file rootname [file tail $database]].txt
}
set handle [open $report w]
foreach channel [list stdout $handle] {
    puts $channel "Clock insertion of $database at the slow corner, clk_core limit $insertion_limit ns"
    puts $channel [format "%-9s %6s %8s %8s %8s %8s  %s" clock sinks min_ns mean_ns max_ns skew_ns latest]
    puts $channel [join $rows \n]
    puts $channel "\nLatest clk_core register by tree"
    puts $channel [format "%-9s %8s  %s" tree max_ns register]
    puts $channel [join $subtree_rows \n]
    puts $channel "\nSRAM clock lead, window [lindex $lead_window 0] to [lindex $lead_window 1] ns"
    puts $channel [format "%-40s %8s %8s %8s %6s" pin pin_ns flops_ns lead_ns flops]
    puts $channel [join $lead_rows \n]
    if {[llength $failures]} {
        puts $channel "\n[join $failures \n]"
        puts $channel "FAIL: [llength $failures] findings"
    } else {
        puts $channel "PASS: insertion and SRAM clock lead within limits"
    }
}
close $handle
exit [expr {[llength $failures] > 0}]
