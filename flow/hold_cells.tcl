# =============================================================================
# hold_cells.tcl : which paths carry the hold repair cells
# =============================================================================
# Usage: [CHECK_ODB=file] openroad -no_init -exit flow/hold_cells.tcl
# Writes reports/hold_cells.txt beside the database (build/flow/final.odb by
# default).

source flow/settings.tcl
source flow/procs.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/final.odb"}]
if {![file exists $odb]} { error "hold_cells: $odb is missing" }
read_db $odb
read_timing_views
set ::clock_tree_built 1
read_constraints {constraints/func.sdc constraints/flow.sdc}
set block [ord::get_db_block]

# The cells of a hold chain from its head, and the sinks that it ends on
proc chain {inst} {
    set sinks {}
    set cells 1
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                incr cells
                lappend nets [[$load findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $cells $sinks]
}

# A chain's kind, from the sink that it ends on
proc kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set term [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return "SRAM input" }
    if {$term eq "SCD"} { return "scan shift (SCD)" }
    if {$term eq "SCE"} { return "scan enable (SCE)" }
    if {[$master getName] ni $::tech(clock_gates) && [$inst findITerm CLK] eq "NULL"} {
        return "other cell ([$master getName]/$term)"
    }
    set pin [get_pins [$inst getName]/$term]
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $start]
        if {$cell ne "" && [get_property $cell is_memory]} { return "SRAM output to register" }
    }
    if {[$master getName] in $::tech(clock_gates)} { return "clock gate enable" }
    return "register data, other"
}

set counts {}
set chains {}
set masters {}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    dict incr masters [[$inst getMaster] getName]
    # A cell at the head of its chain classifies the chain by its sinks.
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} continue
    lassign [chain $inst] cells sinks
    set label [join [lsort -unique [lmap sink $sinks {kind $sink}]] " + "]
    dict incr chains $label
    dict incr counts $label $cells
}
if {[tcl::mathop::+ 0 {*}[dict values $counts]] != $total} {
    error "hold_cells: the chains hold [tcl::mathop::+ 0 {*}[dict values $counts]] cells of $total"
}

set handle [open [file dirname $odb]/reports/hold_cells.txt w]
puts $handle "Hold repair cells in $odb: $total"
dict for {master count} $masters { puts $handle [format "  %-28s %6d" $master $count] }
puts $handle "\nBy the sinks that a chain ends on"
puts $handle [format "  %-60s %6s %6s" sinks chains cells]
foreach {label count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $handle [format "  %-60s %6d %6d" $label [dict get $chains $label] $count]
}
close $handle
puts [read [open [file dirname $odb]/reports/hold_cells.txt]]
