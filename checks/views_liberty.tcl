# =============================================================================
# views_liberty.tcl : Liberty models against the block's own timing
# =============================================================================

source flow/settings.tcl
set_thread_count 2

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$flow_dir/views"}]
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set tolerance 0.020

# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------
# Returns one record per timing group: pin, related pin, timing type and the
# values by table name. A line of any other form stops the check. The writer
# leaves the area attribute without its semicolon, which is accepted.
proc read_model {file} {
    set handle [open $file]
    set stack {}
    set arcs {}
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument]} {
            lappend stack [list $group [string trim $argument {" }]]
            if {$group eq "timing"} { set arc [dict create pin [lindex $stack end-1 1]] }
        } elseif {$line eq "\}"} {
            if {![llength $stack]} { error "$file:$number: unmatched brace" }
            if {[lindex $stack end 0] eq "timing"} { lappend arcs $arc }
            set stack [lrange $stack 0 end-1]
        } elseif {[regexp {^(\w+)\s*:\s*("?)([^";]*)\2\s*;?$} $line -> name quote value]} {
            if {[lindex $stack end 0] eq "timing"} { dict set arc $name $value }
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name argument]} {
            if {[lindex $stack end-1 0] eq "timing" && $name in {index_1 values}} {
                set numbers [split [string map {{"} {} " " {}} $argument] ,]
                foreach value $numbers {
                    if {![string is double -strict $value]} { error "$file:$number: $line" }
                }
                dict set arc [lindex $stack end 0] $name $numbers
            }
        } else {
            error "$file:$number: unparsed line: $line"
        }
    }
    close $handle
    if {[llength $stack]} { error "$file: [llength $stack] groups left open" }
    return $arcs
}

# Linear interpolation in a one-index table, extrapolated past its ends
proc table_value {index values load} {
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "table of [llength $index] indices and [llength $values] values"
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# -----------------------------------------------------------------------------
# One corner
# -----------------------------------------------------------------------------
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
    set model $view_dir/${design}_$corner.lib
    set spef $view_dir/${design}_$corner.spef
    foreach file [list $model $spef] {
        if {![file exists $file]} { error "$file is missing" }
    }
    set arcs [read_model $model]

    lassign [dict get $corners $corner] stdcell sram
    read_db $flow_dir/final.odb
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib
    read_liberty $kit/sg13g2_sram/lib/${octave_master}_$sram.lib
    read_liberty $kit/sg13g2_sram/lib/${capture_master}_$sram.lib
    read_spef $spef
    set ::clock_tree_built 1

    # The model is made without input drivers, derates or uncertainty, which
    # the integrating design applies itself, so the block is timed without
    # them. The driving cells of the constraints are dropped as they are read.
    proc set_driving_cell {args} {}
    read_constraints constraints/func.sdc
    unset_timing_derate
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    # The model holds the recovery of each reset port to its clock, without
    # the port's set_max_delay bound, which the integrating design sets again.
    unset_path_exceptions -setup -from [all_inputs]

    # Clock-to-output is compared at one load, looked up in the model tables
    set load 0.020
    set_load $load [all_outputs]

    # Port delays of zero against the related clock of each arc
    foreach arc $arcs {
        if {![dict exists $arc related_pin]} continue
        set pin [dict get $arc pin]
        set clock [get_clocks [dict get $arc related_pin]]
        switch [dict get $arc timing_type] {
            setup_rising - hold_rising { set_input_delay 0 -clock $clock [get_ports $pin] }
            rising_edge                { set_output_delay 0 -clock $clock [get_ports $pin] }
        }
    }

    set compared 0
    set missed 0
    set worst 0.0
    foreach arc $arcs {
        set type [dict get $arc timing_type]
        if {$type in {min_clock_tree_path max_clock_tree_path}} continue
        set pin [dict get $arc pin]
        if {![dict exists $arc related_pin]} {
            puts "FAIL $corner $pin $type without a related pin"
            incr missed
            continue
        }
        set clock [dict get $arc related_pin]
        set period [get_property [get_clocks $clock] period]
        if {$type ni {setup_rising hold_rising rising_edge}} {
            puts "FAIL $corner $pin $type is not a known arc type"
            incr missed
            continue
        }
        set tables 0
        foreach edge {rise fall} {
            switch $type {
                setup_rising {
                    set table ${edge}_constraint
                    set paths [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] -path_delay max]
                }
                hold_rising {
                    set table ${edge}_constraint
                    set paths [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] -path_delay min]
                }
                rising_edge {
                    set table cell_$edge
                    set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $pin] -path_delay max]
                }
            }
            if {![dict exists $arc $table values]} {
                if {[llength $paths]} {
                    puts "FAIL $corner $pin $type $edge: in the block, not in the model"
                    incr missed
                }
                continue
            }
            incr tables
            set values [dict get $arc $table values]
            if {[dict exists $arc $table index_1]} {
                set expected [table_value [dict get $arc $table index_1] $values $load]
            } elseif {[llength $values] == 1} {
                set expected [lindex $values 0]
            } else {
                puts "FAIL $corner $pin $type $table has no index"
                incr missed
                continue
            }
            if {![llength $paths]} {
                puts "FAIL $corner $pin $type $edge: in the model, no path in the block"
                incr missed
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            switch $type {
                setup_rising { set block_value [expr {$period - $slack}] }
                hold_rising  { set block_value [expr {-$slack}] }
                rising_edge  { set block_value [expr {$period - $slack}] }
            }
            set difference [expr {$expected - $block_value}]
            set worst [expr {max($worst, abs($difference))}]
            incr compared
            if {abs($difference) > $tolerance} {
                puts [format "FAIL %s %-14s %-12s %s model %.4f block %.4f ns" $corner $pin $type $edge $expected $block_value]
                incr missed
            }
        }
        if {!$tables} {
            puts "FAIL $corner $pin $type has no table"
            incr missed
        }
    }
    puts [format "ARCS %s %d compared, %d off by more than %.0f ps, largest difference %.1f ps" \
        $corner $compared $missed [expr {$tolerance * 1000}] [expr {$worst * 1000}]]
    exit [expr {$missed || !$compared}]
}

# -----------------------------------------------------------------------------
# Every corner
# -----------------------------------------------------------------------------
set failures 0
file mkdir $flow_dir/logs
foreach corner [dict keys $corners] {
    set log $flow_dir/logs/check_views_liberty_$corner.log
    set failed [catch {exec env CHECK_CORNER=$corner VIEW_DIR=$view_dir openroad -no_init -no_splash -exit \
        checks/views_liberty.tcl >& $log}]
    set handle [open $log]
    set lines [split [read $handle] \n]
    close $handle
    foreach line [lsearch -all -inline -regexp $lines {^(FAIL|ARCS) }] { puts $line }
    set summary [lsearch -inline -regexp $lines {^ARCS }]
    if {$failed || $summary eq ""} {
        if {$summary eq ""} { puts [join [lrange $lines end-10 end] \n] }
        puts "FAIL liberty $corner"
        incr failures
    } else {
        puts "PASS liberty $corner"
    }
}
exit [expr {$failures > 0}]
