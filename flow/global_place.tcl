# =============================================================================
# global_place.tcl : global placement, scan stitching and design repair
# =============================================================================

source flow/settings.tcl
load_stage $flow_dir/power_grid.odb
read_constraints {constraints/func.sdc constraints/flow.sdc}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Buffers that timing-driven placement would keep join no group and land
# outside the octave fence, so they are dropped and repair adds its own.
global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow 0

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Chains 0 to 6 take the clk_core flops and chain 7 the clk_reg flops, each in
# serpentine order over bands of the core.
set chain_count  {clk_core 7 clk_reg 1}
set first_chain  {clk_core 0 clk_reg 7}
set band_height  45.0

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
}

# A flop whose output feeds only the data input of one other flop on the same
# clock (the first stage of a synchronizer, say) is followed by that flop in
# its chain.
array set next_of {}
array set has_previous {}
foreach flop $flops {
    set loads [lsearch -all -inline -not [[[$flop findITerm Q] getNet] getITerms] [$flop findITerm Q]]
    if {[llength [[[$flop findITerm Q] getNet] getBTerms]] || [llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {[$load getInst] eq $flop} continue
    if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} continue
    if {[clock_source [[$flop findITerm CLK] getNet]] ne [clock_source [[[$load getInst] findITerm CLK] getNet]]} continue
    set next_of($flop) [$load getInst]
    set has_previous([$load getInst]) 1
}

array set segments {}
foreach flop $flops {
    if {[info exists has_previous($flop)]} continue
    set clock [clock_source [[$flop findITerm CLK] getNet]]
    if {![dict exists $chain_count $clock]} { error "[$flop getName] is clocked from '$clock'" }
    set segment [list $flop]
    while {[info exists next_of([lindex $segment end])]} {
        lappend segment $next_of([lindex $segment end])
    }
    lassign [[lindex $segment 0] getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend segments($clock) [list $band $key $segment]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The scan output port is tied low in the RTL: its tie cell goes.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set ties [lsearch -all -inline -regexp [lmap iterm [$old getITerms] {[[$iterm getInst] getMaster] getName}] {^sg13g2_tie}]
        if {[llength $ties] == [llength [$old getITerms]]} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

set chain_report {}
set chain_lists {}
dict for {clock count} $chain_count {
    set ordered {}
    # Band first, then the position along it
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $segments($clock)]] {
        lappend ordered {*}[lindex $entry 2]
    }
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set chain [expr {[dict get $first_chain $clock] + $index}]
        set members [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set previous [port_net scan_in\[$chain\]]
        foreach flop $members {
            set scan_data [$flop findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
            $scan_data connect $previous
            set previous [output_net $flop]
        }
        drive_port scan_out\[$chain\] $previous
        lappend chain_report [format "%-6d %-9s %6d  %s .. %s" $chain $clock [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        lappend chain_lists "chain $chain $clock" {*}[lmap flop $members {$flop getName}]
    }
}

set handle [open $flow_dir/reports/scan_chains.txt w]
puts $handle [join $chain_report \n]
close $handle
set handle [open $flow_dir/scan_chains.txt w]
puts $handle [join $chain_lists \n]
close $handle
puts [join $chain_report \n]

# -----------------------------------------------------------------------------
# Port buffers and design repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
# Synthesis gives every constant pin its own tie cell: the flops without a
# reset and the idle SRAM test inputs alone take thousands. Each tie cell here
# drives up to eight pins within one 25 um square instead.
set tie_fanout 8
set tie_bin    [expr {round(25.0 * $dbu)}]
set tie_count  0
foreach {master port} [concat $tech(tie_low) $tech(tie_high)] {
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            dict lappend bins "[expr {$x / $tie_bin}],[expr {$y / $tie_bin}]" [list $iterm $x $y]
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    dict for {bin loads} $bins {
        for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
            set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
            # Cell and net names differ, since Verilog keeps both in one name space.
            set name "tie_[incr tie_count]"
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $port] connect $net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setPlacementStatus PLACED
        }
    }
}
puts "tie cells: $tie_count"
adopt_fenced_cells

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_supplies -floorplanning
check_constrained

report_design_area
report_worst_slack -max
save_stage global_place
