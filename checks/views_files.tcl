# =============================================================================
# views_files.tcl : SPEF and SDC views read back on the block
# =============================================================================

source flow/settings.tcl
set_thread_count 2

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$flow_dir/views"}]
set corners {slow typ fast}
set modes {func shift}

proc read_slow_corner {} {
    global kit octave_master capture_master flow_dir
    read_db $flow_dir/final.odb
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_sram/lib/${octave_master}_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_sram/lib/${capture_master}_slow_1p08V_125C.lib
}

# Runs a command and stops the check on any warning or error it prints
proc quiet {args} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $args} message]
    set output [utl::teeStringEnd]
    if {$failed || [regexp {(WARNING|ERROR) [A-Z]+-\d+} $output]} {
        error "[lindex $args end]: [string trim "$message $output"]"
    }
    return $output
}

proc verdict {passed label detail} {
    puts [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $label $detail]
    if {!$passed} { exit 1 }
}

# -----------------------------------------------------------------------------
# SPEF of one corner
# -----------------------------------------------------------------------------
# Every routed net of the block must be annotated. Drivers whose net has no
# wire (an unused input port or output pin) have nothing to annotate.
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
    set spef $view_dir/${design}_$corner.spef
    verdict [expr {[file exists $spef] && [file size $spef] > 0}] "spef $corner" "[file tail $spef] present"
    set handle [open $spef]
    set header [read $handle 4096]
    close $handle
    verdict [regexp "\\*DESIGN \"$design\"" $header] "spef $corner" "design name in the header"

    read_slow_corner
    set ::clock_tree_built 1
    quiet read_spef $spef
    set output [quiet report_parasitic_annotation -report_unannotated]
    set lines [split [string trim $output] \n]
    if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
        error "report_parasitic_annotation: unparsed output: [lindex $lines 0]"
    }
    set wired {}
    foreach line [lrange $lines 1 $unannotated] {
        set driver [string trim $line]
        set pins [get_pins -quiet $driver]
        set bterm [[ord::get_db_block] findBTerm $driver]
        if {[llength $pins] == 1} {
            set net [get_nets -quiet -of_objects $pins]
            set net [expr {[llength $net] ? [sta::sta_to_db_net $net] : "NULL"}]
        } elseif {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            error "unannotated driver not found: $line"
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend wired $driver }
    }
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { incr routed }
    }
    set handle [open $spef]
    set nets 0
    while {[gets $handle line] >= 0} {
        if {[string match "\*D_NET *" $line]} { incr nets }
    }
    close $handle
    verdict [expr {![llength $wired] && $nets >= $routed && $routed > 0}] "spef $corner" \
        "$nets nets for $routed routed nets; $unannotated drivers unannotated, [llength $wired] of them on a wire [lrange $wired 0 4]"
    exit 0
}

# -----------------------------------------------------------------------------
# SDC of one mode
# -----------------------------------------------------------------------------
# Read on the block without any warning, with both clocks and a delay on
# every input and output that the mode constrains.
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
    set sdc $view_dir/${design}_$mode.sdc
    verdict [expr {[file exists $sdc] && [file size $sdc] > 0}] "sdc $mode" "[file tail $sdc] present"
    read_slow_corner
    set ::clock_tree_built 1
    quiet read_sdc $sdc
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    verdict [expr {$clocks eq {clk_core clk_reg}}] "sdc $mode" "clocks $clocks"
    set output [quiet check_setup -verbose -unconstrained_endpoints -no_clock -loops]
    verdict [expr {[string trim $output] eq ""}] "sdc $mode" "check_setup [expr {[string trim $output] eq "" ? "clean" : [string trim $output]}]"
    exit 0
}

# -----------------------------------------------------------------------------
# Every corner and mode
# -----------------------------------------------------------------------------
# A session of one corner or mode that reaches this point would start the
# sessions again, without end.
if {[info exists ::env(CHECK_CORNER)] || [info exists ::env(CHECK_MODE)]} {
    error "views_files: a session of one corner or mode ran on past its check"
}

set failures 0
file mkdir $flow_dir/logs
set sessions {}
foreach corner $corners { lappend sessions CHECK_CORNER $corner }
foreach mode $modes { lappend sessions CHECK_MODE $mode }
foreach {variable value} $sessions {
    set log $flow_dir/logs/check_views_files_$value.log
    set failed [catch {exec env $variable=$value VIEW_DIR=$view_dir openroad -no_init -no_splash -exit \
        checks/views_files.tcl >& $log}]
    set handle [open $log]
    set lines [split [read $handle] \n]
    close $handle
    set verdicts [lsearch -all -inline -regexp $lines {^(PASS|FAIL) }]
    foreach line $verdicts { puts $line }
    if {$failed || ![llength $verdicts] || [lsearch -regexp $verdicts {^FAIL }] >= 0} {
        puts [join [lrange $lines end-5 end] \n]
        puts "FAIL  $value"
        incr failures
    }
}
puts "[expr {$failures ? "FAIL" : "PASS"}]  SPEF and SDC   $failures failures"
exit [expr {$failures > 0}]
