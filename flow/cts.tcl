# =============================================================================
# cts.tcl : clock trees, SRAM clock lead and post-tree repair
# =============================================================================

source flow/settings.tcl
set_thread_count 4
load_stage $flow_dir/detail_place.odb
source flow/layer_rc.tcl
source flow/stage_margins.tcl
read_constraints {constraints/func.sdc constraints/flow.sdc}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder gives macros a balanced branch of their own. Their clock
# pins are hung on an earlier level once the tree stands, so they lead their flops.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term {A_CLK B_CLK} {
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend sram_clock_pins $inst $term
        $iterm disconnect
    }
}
puts "SRAM clock pins off the tree: [llength [concat {*}[dict values $sram_clock_pins]]]"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# The kit's Liberty limits every fanout to 8, clock nets included, so leaf
# clusters hold 8 sinks and a weak leaf buffer keeps the leaf slew near 0.2 ns.
clock_tree_synthesis \
    -root_buf                     sg13g2_buf_16 \
    -tree_buf                     sg13g2_buf_8 \
    -buf_list                     $tech(clock_buffers) \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer       sg13g2_buf_4 \
    -distance_between_buffers     100 \
    -dont_use_dummy_load \
    -repair_clock_nets

detailed_placement

set ::clock_tree_built 1
read_constraints {constraints/func.sdc constraints/flow.sdc}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock gates drive buffers
# -----------------------------------------------------------------------------
set clock_cells [concat $tech(clock_buffers) $tech(clock_inverters)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(clock_gates)} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set direct {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $clock_cells} {
            lappend direct $iterm
        }
    }
    if {![llength $direct]} continue
    if {[llength [$net getITerms]] > 9} {
        error "clock gate [$inst getName] drives [llength $direct] sinks directly"
    }
    lassign [$inst getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------
# Every SRAM clock pin leads the mean clock of the flops on its data, address
# and mask pins by 0.7 to 0.8 ns at the slow corner. Each macro gets one buffer
# beside its clock pins, fed from the tree level whose arrival fits best.
set lead_target 0.75
set lead_window {0.72 0.78}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Clock pins of the registers that feed the macro's inputs or take its outputs
proc neighbour_clock_pins {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set cells {}
    if {[llength $inputs]} { lappend cells {*}[get_fanin -to $inputs -startpoints_only -flat -only_cells] }
    if {[llength $outputs]} { lappend cells {*}[get_fanout -from $outputs -endpoints_only -flat -only_cells] }
    set clocks {}
    foreach cell $cells {
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        lappend clocks {*}[get_pins -of_objects $cell -filter is_register_clock]
    }
    return [lsort -unique $clocks]
}

# Buffers reached from the clock port through buffers alone, so no gated branch
proc trunk_buffers {port} {
    global tech
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $tech(clock_buffers)} continue
            lappend found $inst
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    return $found
}

proc clock_pin_location {inst terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [[$inst findITerm $term] getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    return [list [mean $xs] [mean $ys]]
}

# A spot beside the clock pins, outside the macro's halo, on the pin side
proc beside_pins {inst terms} {
    global dbu
    lassign [clock_pin_location $inst $terms] x y
    set box [$inst getBBox]
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - 25 * $dbu}]
    } else {
        set y [expr {[$box yMax] + 25 * $dbu}]
    }
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc hang_macro {inst terms tap master location name} {
    set block [ord::get_db_block]
    place_inst -name $name -cell $master -location $location -status PLACED
    set buffer [$block findInst $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $net
    foreach term $terms {
        [$inst findITerm $term] connect $net
    }
    return $buffer
}

proc unhang_macro {buffer} {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
}

proc pin_arrival {inst terms} {
    return [mean [lmap term $terms {arrival [get_pins [$inst getName]/$term]}]]
}

# Each trial hangs every macro not yet settled on the untried pair of tap and
# buffer whose predicted arrival comes nearest its target, and one timing
# update then measures them all. The prediction is the tap's arrival, a
# buffer delay and a wire delay, corrected by what the macro's last trial missed.
set buffer_delay {sg13g2_buf_4 0.20 sg13g2_buf_8 0.17 sg13g2_buf_16 0.16}
set wire_delay 0.0005
set trunk [trunk_buffers clk_core]
set macros {}
set index 0
dict for {inst terms} $sram_clock_pins {
    set neighbours [neighbour_clock_pins $inst]
    if {![llength $neighbours]} { error "[$inst getName]: no registers around the macro" }
    lassign [clock_pin_location $inst $terms] pin_x pin_y
    set taps {}
    foreach buffer $trunk {
        lassign [$buffer getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        lappend taps [list [[$buffer findITerm X] getNet] [arrival [get_pins [$buffer getName]/X]] $distance]
    }
    dict set macros $inst [dict create terms $terms neighbours $neighbours taps $taps \
        location [beside_pins $inst $terms] name sram_clock_buffer_$index \
        correction 0.0 tried {} best {} settled 0]
    incr index
}

for {set round 0} {$round < 8} {incr round} {
    set trials {}
    dict for {inst macro} $macros {
        if {[dict get $macro settled]} continue
        set target [expr {[mean [lmap pin [dict get $macro neighbours] {arrival $pin}]] - $lead_target}]
        set choice {}
        foreach tap [dict get $macro taps] {
            lassign $tap net at distance
            dict for {master delay} $buffer_delay {
                if {[list [$net getName] $master] in [dict get $macro tried]} continue
                set guess [expr {$at + $delay + $wire_delay * $distance + [dict get $macro correction]}]
                set miss [expr {abs($guess - $target)}]
                if {![llength $choice] || $miss < [lindex $choice 0]} {
                    set choice [list $miss $net $master [expr {$guess - [dict get $macro correction]}]]
                }
            }
        }
        lassign $choice miss net master guess
        dict lappend macros $inst tried [list [$net getName] $master]
        set buffer [hang_macro $inst [dict get $macro terms] $net $master [dict get $macro location] [dict get $macro name]]
        lappend trials [list $inst $buffer [$net getName] $master $guess]
    }
    if {![llength $trials]} break

    estimate_parasitics -placement
    foreach trial $trials {
        lassign $trial inst buffer tap master guess
        set macro [dict get $macros $inst]
        set at [pin_arrival $inst [dict get $macro terms]]
        set lead [expr {[mean [lmap pin [dict get $macro neighbours] {arrival $pin}]] - $at}]
        set miss [expr {abs($lead - $lead_target)}]
        dict set macros $inst correction [expr {$at - $guess}]
        set best [dict get $macro best]
        if {![llength $best] || $miss < [lindex $best 0]} {
            dict set macros $inst best [list $miss $lead $tap $master]
        }
        if {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]} {
            dict set macros $inst settled 1
        } else {
            unhang_macro $buffer
        }
    }
    puts "SRAM clock lead round $round: [llength $trials] trials"
}

set lead_rows {}
dict for {inst macro} $macros {
    lassign [dict get $macro best] miss lead tap master
    if {![dict get $macro settled]} {
        hang_macro $inst [dict get $macro terms] [$block findNet $tap] $master [dict get $macro location] [dict get $macro name]
    }
    lappend lead_rows [list [$inst getName] [dict get $macro name] $master $tap [llength [dict get $macro neighbours]]]
}

detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
proc write_endpoint_slacks {file} {
    set handle [open $file w]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack < 1e6} { puts $handle "[get_full_name $pin] [format %.4f $slack]" }
    }
    close $handle
}

# Delay cells are barred from signal use and freed for hold repair alone. Hold
# repair uses only the hold cells, so the larger buffers are barred meanwhile.
repair_design
repair_timing -setup -setup_margin $stage_margin(cts) -repair_tns 100

set hold_only {}
foreach cell [get_lib_cells */sg13g2_buf_*] {
    if {[get_name $cell] ni $tech(hold_cells)} { lappend hold_only [get_name $cell] }
}
set hold_only [lsort -unique $hold_only]
set hold_margin 0.10
set_dont_use $hold_only
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $hold_margin
set_dont_use $tech(dont_use)
unset_dont_use $hold_only

detailed_placement
check_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set handle [open $flow_dir/reports/cts_sram_lead.txt w]
puts $handle [format "%-34s %-22s %-14s %8s %8s %8s %6s  %s" macro buffer cell pin_ns flops_ns lead_ns flops tap]
foreach row $lead_rows {
    lassign $row inst_name buffer_name master tap_name count
    set inst [$block findInst $inst_name]
    set terms [dict get $sram_clock_pins $inst]
    set neighbours [neighbour_clock_pins $inst]
    set flops [mean [lmap pin $neighbours {arrival $pin}]]
    foreach term $terms {
        set at [arrival [get_pins $inst_name/$term]]
        puts $handle [format "%-34s %-22s %-14s %8.3f %8.3f %8.3f %6d  %s" $inst_name/$term $buffer_name $master \
            $at $flops [expr {$flops - $at}] [llength $neighbours] $tap_name]
    }
}
close $handle

set clock_count {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]] || [string match sram_clock_buffer* [$inst getName]]} {
        dict incr clock_count $master
    }
}
set handle [open $flow_dir/reports/cts.txt w]
puts $handle "clock cells: $clock_count"
close $handle
report_clock_latency -include_internal_latency >> $flow_dir/reports/cts.txt
report_clock_skew >> $flow_dir/reports/cts.txt
report_tns >> $flow_dir/reports/cts.txt
report_wns >> $flow_dir/reports/cts.txt
report_worst_slack -min >> $flow_dir/reports/cts.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/reports/cts.txt

write_endpoint_slacks $flow_dir/reports/endpoints_cts.txt
save_stage cts
