# =============================================================================
# leads.tcl : SRAM clock leads for the trial scripts in this folder
# =============================================================================
# Prints the lead of every SRAM's A_CLK pin, in the order of the macros'
# names, on the timing in hand: the mean clock arrival of its registers
# (neighbour_clock_pins, flow/procs.tcl) less the pin's arrival.
proc arrival {pin} { return [get_property $pin arrival_max_rise] }
proc mean {v} { return [expr {[tcl::mathop::+ 0.0 {*}$v] / [llength $v]}] }
proc leads {label} {
    global block
    set out {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap i [$block getInsts] {expr {[[$i getMaster] isBlock] ? $i : [continue]}}]] {
        set flops [mean [lmap p [neighbour_clock_pins $inst] {arrival $p}]]
        lappend out [format %.3f [expr {$flops - [arrival [get_pins [$inst getName]/A_CLK]]}]]
    }
    puts "LEADS $label: $out"
}
