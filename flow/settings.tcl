# =============================================================================
# settings.tcl : kit views and settings shared by the stages
# =============================================================================

set flow_dir  $::env(FLOW_DIR)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design    derby_dmap

set octave_master  RM_IHPSG13_2P_512x32_c2_bm_bist
set capture_master RM_IHPSG13_1P_512x64_c2_bm_bist

source $flow_dir/tech/cells.tcl
set_thread_count 8
file mkdir $flow_dir/reports

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
proc read_physical_views {} {
    global kit octave_master capture_master
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/$octave_master.lef
    read_lef $kit/sg13g2_sram/lef/$capture_master.lef
}

# Setup is judged at slow and hold at both corners, on the kit's Liberty
# that sign-off reads too.
proc read_timing_views {} {
    global kit octave_master capture_master
    set stdcell_dir $kit/sg13g2_stdcell/lib
    define_corners slow fast
    foreach {corner stdcell sram} {
        slow slow_1p08V_125C slow_1p08V_125C
        fast fast_1p32V_m40C fast_1p32V_m55C
    } {
        read_liberty -corner $corner $stdcell_dir/sg13g2_stdcell_$stdcell.lib
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${octave_master}_$sram.lib
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${capture_master}_$sram.lib
    }
}

# Any warning while reading the SDC (an object that matches nothing, say) stops the stage.
proc read_constraints {files} {
    foreach file $files {
        utl::teeStringBegin
        set failed [catch {read_sdc $file} message]
        set output [utl::teeStringEnd]
        if {$failed || [regexp {(WARNING|ERROR) STA-\d+} $output]} {
            error "$file: [string trim "$message $output"]"
        }
    }
}

# -----------------------------------------------------------------------------
# Stage start and end
# -----------------------------------------------------------------------------
proc load_stage {odb} {
    global tech platform
    read_db $odb
    read_timing_views
    set_dont_use $tech(dont_use)
    uplevel #0 source flow/layer_rc.tcl
    uplevel #0 source flow/stage_margins.tcl
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    }
}

# -----------------------------------------------------------------------------
# Barred cells
# -----------------------------------------------------------------------------
# A cell of tech(dont_use) may stand only in its one allowed use: a delay
# cell placed by hold repair (named hold*), or a clock gate inside its
# wrapper (named *.u_gate). Returns the misplaced instances as a list of
# name and master, sorted by name.
proc barred_cells {} {
    global tech
    set delay_cells [lsearch -all -inline -glob $tech(hold_cells) sg13g2_dlygate*]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $tech(dont_use)} continue
        set name [$inst getName]
        if {$master in $delay_cells && [regexp {^hold\d+$} $name]} continue
        if {$master in $tech(clock_gates) && [string match *.u_gate $name]} continue
        lappend found [list $name $master]
    }
    return [lsort -index 0 $found]
}

# Stops the stage where a barred cell stands outside its allowed use.
proc check_barred_cells {stage} {
    set found [barred_cells]
    if {![llength $found]} {
        puts "barred cells after $stage: none outside their allowed use"
        return
    }
    set counts {}
    foreach item $found { dict incr counts [lindex $item 1] }
    puts "barred cells after $stage: [llength $found] outside their allowed use ($counts)"
    foreach item [lrange $found 0 19] { puts "  [join $item {  }]" }
    error "$stage: [llength $found] barred cells outside their allowed use"
}

proc save_stage {name} {
    global flow_dir
    check_barred_cells $name
    write_db $flow_dir/$name.odb.tmp
    file rename -force $flow_dir/$name.odb.tmp $flow_dir/$name.odb
}

# -----------------------------------------------------------------------------
# Supply connection
# -----------------------------------------------------------------------------
# Connects new cells to the supplies and stops the stage when a supply pin is
# left open or a grid net is broken.
proc check_supplies {args} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are not connected" }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net {*}$args]} { error "the $net grid is not connected" }
    }
}

# -----------------------------------------------------------------------------
# Timing setup
# -----------------------------------------------------------------------------
# Stops the stage on an unconstrained endpoint, an unclocked register, a
# combinational loop or an input without delay. The asynchronous reset ports
# are bounded by set_max_delay alone, as sign-off expects.
proc check_constrained {} {
    global flow_dir
    set asynchronous {rst_core_n rst_reg_n}
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set output [utl::teeStringEnd]
    utl::teeStringBegin
    check_setup -verbose -no_input_delay
    set inputs [utl::teeStringEnd]
    set missing {}
    foreach line [lrange [split $inputs \n] 1 end] {
        set port [string trim $line]
        if {$port ne "" && $port ni $asynchronous} { lappend missing $port }
    }
    set handle [open $flow_dir/reports/check_setup.txt w]
    puts $handle "$output\n$inputs"
    close $handle
    if {[string trim $output] ne "" || [llength $missing]} {
        error "check_setup is not clean:\n$output\ninputs without delay: $missing"
    }
}

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------
# The clock port that reaches a net through clock gates, buffers and inverters
proc clock_source {net} {
    global clock_of tech
    if {[info exists clock_of($net)]} { return $clock_of($net) }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $tech(clock_gates)} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set source [clock_source [[$inst findITerm A] getNet]]
        }
    }
    set clock_of($net) $source
    return $source
}

# The instance or port that drives a net, looking through buffers
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return [driver_of [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    return NULL
}

# -----------------------------------------------------------------------------
# Fences
# -----------------------------------------------------------------------------
# Repair and tie cells join no group, so the placer and legalizer keep them
# out of fences. A cell whose every neighbour is in one fence's group joins
# that group and moves to its neighbours' centre. So does every cell inside
# the hull of a fence and the SRAMs that face it (in the columns between them,
# say), since the nearest rows outside can be hundreds of um away.
proc adopt_fenced_cells {} {
    set block [ord::get_db_block]
    set reach [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set groups {}
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getBTerms]]} { set groups {NULL NULL}; break }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                lappend groups [$neighbour getGroup]
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] != 1 || $groups eq "NULL"} continue
        $groups addInst $inst
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr adopted
    }
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {![llength $groups]} continue
        set group [lindex $groups 0]
        set hulls {}
        foreach box [$region getBoundaries] {
            lassign [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]] left bottom right top
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set macro [$inst getBBox]
                if {[$macro xMin] < [$box xMax] + $reach && [$box xMin] - $reach < [$macro xMax] &&
                    [$macro yMin] < [$box yMax] + $reach && [$box yMin] - $reach < [$macro yMax]} {
                    set left   [expr {min($left, [$macro xMin])}]
                    set bottom [expr {min($bottom, [$macro yMin])}]
                    set right  [expr {max($right, [$macro xMax])}]
                    set top    [expr {max($top, [$macro yMax])}]
                }
            }
            lappend hulls [list $left $bottom $right $top]
        }
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            foreach hull $hulls {
                lassign $hull left bottom right top
                if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                    $group addInst $inst
                    incr adopted
                    break
                }
            }
        }
    }
    puts "cells adopted by fences: $adopted"
}
