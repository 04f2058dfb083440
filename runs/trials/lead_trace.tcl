# Trial lead_trace: the SRAM clock leads on the placement estimate (the tree
# stage's own), on a given database as laid and again with the diodes on
# the SRAM clock nets disconnected, so that the two readings differ by the
# diodes' load and wire alone. Usage, from the repository's top:
#   FLOW_DIR=F TRACE_ODB=F/groute.odb openroad -no_init -exit runs/trials/lead_trace.tcl
source flow/settings.tcl
source flow/procs.tcl
set_thread_count 4
load_stage $::env(TRACE_ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
proc arrival {pin} { return [get_property $pin arrival_max_rise] }
proc mean {values} { return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}] }
proc leads {} {
    global block
    set out {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap i [$block getInsts] {expr {[[$i getMaster] isBlock] ? $i : [continue]}}]] {
        set flops [mean [lmap pin [neighbour_clock_pins $inst] {arrival $pin}]]
        set term A_CLK
        set pin [get_pins [$inst getName]/$term]
        set net [[$inst findITerm $term] getNet]
        lappend out [format "%-28s pin %.3f flops %.3f lead %.3f net %s loads %d" [$inst getName] [arrival $pin] $flops [expr {$flops - [arrival $pin]}] [$net getName] [llength [$net getITerms]]]
    }
    return $out
}
estimate_parasitics -placement
puts "== placement estimate, diodes as laid"
puts [join [leads] \n]
# diodes on SRAM clock nets
set removed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term {A_CLK B_CLK} {
        set it [$inst findITerm $term]
        if {$it eq "NULL" || [$it getNet] eq "NULL"} continue
        foreach load [[$it getNet] getITerms] {
            if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lassign [$load getAvgXY] ok x y
                lassign [$it getAvgXY] ok px py
                puts [format "diode %s on %s/%s at %.1f um (dx %.1f dy %.1f)" [[$load getInst] getName] [$inst getName] $term [expr {(abs($x-$px)+abs($y-$py))/1000.0}] [expr {($x-$px)/1000.0}] [expr {($y-$py)/1000.0}]]
                lappend removed $load
            }
        }
    }
}
foreach load [lsort -unique $removed] { $load disconnect }
estimate_parasitics -placement
puts "== placement estimate, clock-pin diodes disconnected ([llength [lsort -unique $removed]])"
puts [join [leads] \n]
