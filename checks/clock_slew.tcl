# =============================================================================
# clock_slew.tcl : clock-network slew at every corner and mode
# =============================================================================
# Usage: openroad -no_init -exit checks/clock_slew.tcl
# Reads $CHECK_ODB (default $FLOW_DIR/final.odb) and exits 1 on any clock pin
# over the clock transition limit.

source flow/settings.tcl
source flow/procs.tcl
set_thread_count 8

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/final.odb"}]
set work_dir $flow_dir/checks/clock_slew
file mkdir $work_dir

set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set modes {func shift}
set limit $tech(clock_transition)
set typical_pin_limit 0.150

# -----------------------------------------------------------------------------
# One corner and mode
# -----------------------------------------------------------------------------
# Each corner and mode is read in a session of its own, and writes one line
# for every pin of the clock network: the pin, its kind and its slew in ns.
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    lassign [dict get $corner_views $corner] stdcell sram
    read_db $database
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib
    read_liberty $kit/sg13g2_sram/lib/${octave_master}_$sram.lib
    read_liberty $kit/sg13g2_sram/lib/${capture_master}_$sram.lib
    read_spef $work_dir/$corner.spef
    set ::clock_tree_built 1
    read_constraints constraints/$mode.sdc

    set block [ord::get_db_block]
    set pins {}
    set visited {}
    set nets {}
    foreach port {clk_core clk_reg} {
        lappend nets [[$block findBTerm $port] getNet]
    }

    # Walk the clock nets from the ports. Clock gates and combinational cells
    # pass the clock on; registers and macros end it.
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                lappend pins [list $name driver]
                continue
            }
            if {[$master isBlock]} {
                lappend pins [list $name macro]
            } elseif {[$master getName] in $tech(clock_gates)} {
                lappend pins [list $name gate]
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend nets [[$inst findITerm GCLK] getNet] }
            } elseif {[$master isSequential]} {
                lappend pins [list $name register]
            } else {
                lappend pins [list $name cell]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }

    set handle [open $work_dir/${mode}_$corner.txt w]
    foreach entry $pins {
        lassign $entry name kind
        set slew [get_property [get_pins $name] slew_max]
        puts $handle [format "%s %s %.4f" $name $kind $slew]
    }
    close $handle
    exit
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# Nominal rules with the capacitance spread of the kit's other rule sets at
# the slow and fast corners (flow/procs.tcl).
read_db $database
if {[catch {extract_corners $work_dir/ $capacitance_scale} message]} {
    puts "clock_slew: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Corners and modes
# -----------------------------------------------------------------------------
set failures {}
set summary {}
foreach mode $modes {
    foreach corner [dict keys $corner_views] {
        file delete $work_dir/${mode}_$corner.txt
        if {[catch {exec env CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_ODB=$database \
                openroad -no_init -exit checks/clock_slew.tcl >& $work_dir/${mode}_$corner.log}]
            || ![file exists $work_dir/${mode}_$corner.txt]} {
            puts "clock_slew: $mode $corner did not run, see $work_dir/${mode}_$corner.log"
            exit 1
        }
        set handle [open $work_dir/${mode}_$corner.txt]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        if {[llength $lines] < 2} {
            puts "clock_slew: $mode $corner found no clock network"
            exit 1
        }

        set worst {0 ""}
        set register_worst 0.0
        set register_over 0
        set count 0
        foreach line $lines {
            if {![regexp {^(\S+) (\S+) ([\d.eE+-]+)$} $line -> name kind slew]} {
                puts "clock_slew: unread line '$line'"
                exit 1
            }
            incr count
            if {$slew > [lindex $worst 0]} { set worst [list $slew $name] }
            if {$slew > $limit} { lappend failures [format "%-6s %-5s %-60s %-8s %.3f" $mode $corner $name $kind $slew] }
            if {$corner eq "typ" && $kind eq "register"} {
                set register_worst [expr {max($register_worst, $slew)}]
                if {$slew > $typical_pin_limit} { incr register_over }
            }
        }
        lappend summary [format "%-6s %-5s %7d %8.3f  %s" $mode $corner $count {*}$worst]
        if {$corner eq "typ"} {
            lappend summary [format "%-6s %-5s register clock pins: worst %.3f ns, %d over %.3f ns" \
                $mode $corner $register_worst $register_over $typical_pin_limit]
        }
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# A bad input's report is kept apart from the final layout's.
set report $flow_dir/reports/clock_slew.txt
if {[file normalize $database] ne [file normalize $flow_dir/final.odb]} {
    set report $flow_dir/reports/clock_slew_[file rootname [file tail $database]].txt
}
set handle [open $report w]
foreach channel [list stdout $handle] {
    puts $channel "Clock-network slew of $database, limit $limit ns"
    puts $channel [format "%-6s %-5s %7s %8s  %s" mode corner pins worst_ns pin]
    puts $channel [join $summary \n]
    if {[llength $failures]} {
        puts $channel "\nPins over $limit ns:"
        puts $channel [join $failures \n]
        puts $channel "FAIL: [llength $failures] clock pins over $limit ns"
    } else {
        puts $channel "PASS: no clock pin over $limit ns"
    }
}
close $handle
exit [expr {[llength $failures] > 0}]
