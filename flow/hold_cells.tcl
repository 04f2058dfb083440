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

# Class of a timing endpoint pin
proc endpoint_class {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} { return "output port" }
    if {[get_property $cell is_memory]} { return "SRAM input" }
    set term [get_property $pin lib_pin_name]
    if {$term eq "SCD"} { return "scan shift (SCD)" }
    if {$term eq "SCE"} { return "scan enable (SCE)" }
    if {[get_property $cell ref_name] in $::tech(clock_gates)} { return "clock gate enable" }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set start_cell [get_cells -quiet -of_objects $start]
        if {$start_cell ne "" && [get_property $start_cell is_memory]} { return "register from SRAM output" }
    }
    return "register data"
}

# Classes of the endpoints that a chain's sink reaches, through logic where
# the sink is a gate
proc sink_classes {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] getName] in $::tech(clock_gates)} {
        return [list [endpoint_class $pin]]
    }
    set classes {}
    foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
        if {[get_property $endpoint direction] eq "output" && [get_cells -quiet -of_objects $endpoint] eq ""} {
            lappend classes "output port"
        } elseif {[get_property $endpoint direction] eq "input"} {
            lappend classes "[endpoint_class $endpoint] via logic"
        }
    }
    return $classes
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
    set classes {}
    foreach sink $sinks { lappend classes {*}[sink_classes $sink] }
    set label [join [lsort -unique $classes] " + "]
    if {$label eq ""} { set label "no endpoint found" }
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
