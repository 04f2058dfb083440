# =============================================================================
# clock_estimate.tcl : the placement estimate of the clock against extraction
# =============================================================================
# Usage: make clock-estimate
#        (openroad -no_init -exit flow/clock_estimate.tcl)
# Reads $CHECK_ODB (default $FLOW_DIR/final.odb) and times the same layout at
# the slow corner in mode func on the placement estimate, which the clock tree
# stage settles the SRAM leads on, and on the flow's own extraction. It
# writes $FLOW_DIR/reports/clock_estimate.txt with:
#   1. each SRAM's lead on both, split into the shift of its clock pin and
#      the shift of its registers' mean clock;
#   2. every clock stage (a driver and its net) by estimated net length,
#      with the mean error of the estimate on wire delay, on driver delay and
#      on wire capacitance, and the stages over 500 um one by one;
#   3. the lead, latest register and stage errors of other clock wire
#      values for the estimate, each with its reason.
# It is a report and judges nothing. It fails where it cannot run: no
# database, no extraction, no SRAM or no clock stage.

source flow/settings.tcl
source flow/procs.tcl
set_thread_count 4

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/final.odb"}]
set work_dir $flow_dir/checks/clock_estimate
file mkdir $work_dir
if {![file exists $database]} {
    puts "clock_estimate: $database not found"
    exit 1
}
load_stage $database
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set scene [sta::find_scene slow]

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# SRAMs in the order of their names, with the registers around each
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] [neighbour_clock_pins $inst]] }
}
set macros [lsort -index 0 $macros]
if {![llength $macros]} {
    puts "clock_estimate: no SRAM in $database"
    exit 1
}

# Clock stages: a clock net's driver input, driver output, net and loads
set stages {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set inst [$driver getInst]
    set input [get_pins -quiet [$inst getName]/A]
    if {$input eq ""} continue
    lappend stages [list [$net getName] $input [get_pins [$inst getName]/[[$driver getMTerm] getName]] \
        [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]]
}
set stages [lsort -index 0 $stages]
if {![llength $stages]} {
    puts "clock_estimate: no clock stage in $database"
    exit 1
}
set registers [sort_pins [get_pins -hierarchical * -filter is_register_clock]]

# One view: per SRAM the clock pin's arrival and its registers' mean, per
# stage the wire delay to the latest load, the driver delay and the wire
# capacitance, and the latest and mean register arrival.
proc measure {} {
    global macros stages registers scene
    set sram {}
    foreach macro $macros {
        lassign $macro name neighbours
        lappend sram [list [arrival [get_pins $name/A_CLK]] [mean [lmap pin $neighbours {arrival $pin}]]]
    }
    set stage {}
    foreach entry $stages {
        lassign $entry net input output loads
        set out [arrival $output]
        set wire 0.0
        foreach load $loads {
            set delay [expr {[arrival $load] - $out}]
            if {$delay > $wire} { set wire $delay }
        }
        lappend stage [list $wire [expr {$out - [arrival $input]}] [[get_nets $net] wire_capacitance $scene max]]
    }
    set times [lmap pin $registers {arrival $pin}]
    return [list $sram $stage [tcl::mathfunc::max {*}$times] [mean $times]]
}


# -----------------------------------------------------------------------------
# Placement estimate with the table in use, then the own extraction
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set estimated [measure]
if {[catch {extract_corners $work_dir/ [dict filter $capacitance_scale key slow]} message]} {
    puts "clock_estimate: $message"
    exit 1
}
read_spef $work_dir/slow.spef
set extracted [measure]

set lines {}
lappend lines "Clock of $database at the slow corner, mode func: placement estimate (est) against the own extraction (ext)"
lappend lines ""
lappend lines "1 SRAM clock leads (ns); shift = est - ext"
lappend lines [format "%-36s %7s %7s %7s %7s %7s %7s %7s %7s %7s" macro pin_est pin_ext flop_est flop_ext lead_est lead_ext pin_sh flop_sh lead_sh]
foreach macro $macros est [lindex $estimated 0] ext [lindex $extracted 0] {
    lassign $est pin_e flop_e
    lassign $ext pin_x flop_x
    lappend lines [format "%-36s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %+7.3f %+7.3f %+7.3f" [lindex $macro 0] \
        $pin_e $pin_x $flop_e $flop_x [expr {$flop_e - $pin_e}] [expr {$flop_x - $pin_x}] \
        [expr {$pin_e - $pin_x}] [expr {$flop_e - $flop_x}] [expr {($flop_e - $pin_e) - ($flop_x - $pin_x)}]]
}
lappend lines [format "latest register: est %.3f ext %.3f ns; mean register: est %.3f ext %.3f ns" \
    [lindex $estimated 2] [lindex $extracted 2] [lindex $estimated 3] [lindex $extracted 3]]

# -----------------------------------------------------------------------------
# Stages by estimated length
# -----------------------------------------------------------------------------
# The estimated length of a net is its estimated wire capacitance over the
# clock capacitance per micron in use at the slow corner.
set in_use {}
set layer_r {}
foreach line [split [read [open flow/layer_rc.tcl]] \n] {
    if {[string match "*-corner*" $line]} continue
    if {[regexp {^set_wire_rc -clock\s+-resistance (\S+) -capacitance (\S+)} $line -> r c]} { set in_use [list $r $c] }
    if {[regexp {^set_layer_rc -layer (Metal\d)\s+-resistance (\S+)} $line -> layer r]} { dict set layer_r $layer $r }
}
if {![llength $in_use] || ![dict exists $layer_r Metal4] || ![dict exists $layer_r Metal5]} {
    puts "clock_estimate: flow/layer_rc.tcl sets no clock wire RC or no Metal4 and Metal5 resistance"
    exit 1
}
set slow_scale [dict get $capacitance_scale slow]
set per_micron [expr {[lindex $in_use 1] * $slow_scale * 1e-12}]
lappend lines ""
lappend lines "2 Clock stages by estimated net length: mean error est - ext of the wire delay to the latest load and of the driver delay (ps), and wire capacitance ext / est"
lappend lines [format "%-12s %6s %9s %9s %9s" length_um stages wire_ps driver_ps cap_ratio]
set total_est 0.0
set total_ext 0.0
foreach {low high} {0 50 50 150 150 300 300 600 600 1e9} {
    set count 0
    set wire 0.0
    set driver 0.0
    set cap_est 0.0
    set cap_ext 0.0
    foreach est [lindex $estimated 1] ext [lindex $extracted 1] {
        set length [expr {[lindex $est 2] / $per_micron}]
        if {$length < $low || $length >= $high} continue
        incr count
        set wire [expr {$wire + [lindex $est 0] - [lindex $ext 0]}]
        set driver [expr {$driver + [lindex $est 1] - [lindex $ext 1]}]
        set cap_est [expr {$cap_est + [lindex $est 2]}]
        set cap_ext [expr {$cap_ext + [lindex $ext 2]}]
    }
    set total_est [expr {$total_est + $cap_est}]
    set total_ext [expr {$total_ext + $cap_ext}]
    if {!$count} continue
    lappend lines [format "%-12s %6d %+9.1f %+9.1f %9.3f" "$low-[expr {$high > 1e8 ? "" : int($high)}]" $count \
        [expr {$wire / $count * 1e3}] [expr {$driver / $count * 1e3}] [expr {$cap_est > 0 ? $cap_ext / $cap_est : 0}]]
}
if {$total_est <= 0.0} {
    puts "clock_estimate: no estimated clock wire capacitance"
    exit 1
}
set cap_ratio [expr {$total_ext / $total_est}]
lappend lines [format "all clock wire capacitance: ext / est %.3f" $cap_ratio]
lappend lines ""
lappend lines "Clock stages over 500 um estimated: wire delay to the latest load (ps), driver delay (ps), wire capacitance (fF)"
lappend lines [format "%-44s %8s %8s %8s %8s %8s %8s %8s" net length wire_est wire_ext drv_est drv_ext cap_est cap_ext]
foreach entry $stages est [lindex $estimated 1] ext [lindex $extracted 1] {
    set length [expr {[lindex $est 2] / $per_micron}]
    if {$length < 500} continue
    lappend lines [format "%-44s %8.0f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [lindex $entry 0] $length \
        [expr {[lindex $est 0] * 1e3}] [expr {[lindex $ext 0] * 1e3}] [expr {[lindex $est 1] * 1e3}] [expr {[lindex $ext 1] * 1e3}] \
        [expr {[lindex $est 2] * 1e15}] [expr {[lindex $ext 2] * 1e15}]]
}

# -----------------------------------------------------------------------------
# Other clock wire values for the estimate
# -----------------------------------------------------------------------------
# Each model sets the clock wire RC at every corner with the capacitance
# spread of the table, estimates again and compares with the extraction.
set upper_r [expr {([dict get $layer_r Metal4] + [dict get $layer_r Metal5]) / 2.0}]
lassign $in_use r0 c0
set models [list \
    [list "in use (flow/layer_rc.tcl)" $r0 $c0] \
    [list "capacitance times ext / est of section 2" $r0 [expr {$c0 * $cap_ratio}]] \
    [list "resistance of Metal4 and Metal5, mean" $upper_r $c0] \
    [list "both" $upper_r [expr {$c0 * $cap_ratio}]]]
lappend lines ""
lappend lines "3 Clock wire values for the estimate (kilohm and pF per um, nominal): lead error est - ext per SRAM in the order of section 1, its rms, latest and mean register error, stage (wire + driver) error rms and mean"
foreach model $models {
    lassign $model label r c
    # The value without a corner first, since it sets every corner.
    set_wire_rc -clock -resistance $r -capacitance $c
    foreach {corner scale} $capacitance_scale {
        if {$corner eq "typ"} continue
        set_wire_rc -corner $corner -clock -resistance $r -capacitance [expr {$c * $scale}]
    }
    estimate_parasitics -placement
    set view [measure]
    set errors {}
    foreach est [lindex $view 0] ext [lindex $extracted 0] {
        lappend errors [expr {([lindex $est 1] - [lindex $est 0]) - ([lindex $ext 1] - [lindex $ext 0])}]
    }
    set square 0.0
    foreach error $errors { set square [expr {$square + $error * $error}] }
    set stage_square 0.0
    set stage_sum 0.0
    foreach est [lindex $view 1] ext [lindex $extracted 1] {
        set error [expr {[lindex $est 0] + [lindex $est 1] - [lindex $ext 0] - [lindex $ext 1]}]
        set stage_square [expr {$stage_square + $error * $error}]
        set stage_sum [expr {$stage_sum + $error}]
    }
    set count [llength [lindex $view 1]]
    lappend lines "$label: r [format %.4e $r] c [format %.4e $c]"
    lappend lines [format "    leads %s  rms %.1f ps; latest %+.3f ns, mean %+.3f ns; stage rms %.1f ps, mean %+.1f ps" \
        [join [lmap error $errors {format %+.3f $error}]] [expr {sqrt($square / [llength $errors]) * 1e3}] \
        [expr {[lindex $view 2] - [lindex $extracted 2]}] [expr {[lindex $view 3] - [lindex $extracted 3]}] \
        [expr {sqrt($stage_square / $count) * 1e3}] [expr {$stage_sum / $count * 1e3}]]
}

set handle [open $flow_dir/reports/clock_estimate.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
