# =============================================================================
# report_timing.tcl : placed timing at the slow corner
# =============================================================================

source flow/settings.tcl
load_stage $flow_dir/detail_place.odb
read_constraints {constraints/func.sdc constraints/flow.sdc}
estimate_parasitics -placement

set report $flow_dir/reports/timing_place.txt
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Summary figures
# -----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [list \
    "setup wns ns (slow)"   [format %.3f [sta::worst_slack -max -corner slow]] \
    "setup tns ns (slow)"   [format %.1f [sta::total_negative_slack -max -corner slow]] \
    "hold wns ns (slow)"    [format %.3f [sta::worst_slack -min -corner slow]] \
    "hold wns ns (fast)"    [format %.3f [sta::worst_slack -min -corner fast]] \
    "instances"             [llength [$block getInsts]] \
    "cell area um2"         [format %.0f $cell_area] \
    "utilization %"         [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    "core um"               [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]]

# -----------------------------------------------------------------------------
# Worst paths by unit
# -----------------------------------------------------------------------------
# Each endpoint counts once, under the units that launch and capture it.
proc unit_of {pin} {
    set name [sta::get_full_name $pin]
    if {[string first "/" $name] < 0} { return "port" }
    if {[regexp {^([^./]+)\.} $name -> unit]} { return $unit }
    return "top"
}

set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    set start [[[$path_end path] start_path] pin]
    set end   [$path_end pin]
    set key   "[unit_of $start] -> [unit_of $end]"
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack 0.0 [sta::get_full_name $start] [sta::get_full_name $end]]
    }
    lassign [dict get $groups $key] count worst total first last
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}] $first $last]
}

set handle [open $report w]
puts $handle "Placed timing, slow corner, estimated parasitics\n"
foreach {label value} $summary {
    puts $handle [format "%-24s %s" $label $value]
    puts [format "%-24s %s" $label $value]
}
puts $handle "\nFailing endpoints by start and end unit\n"
puts $handle [format "%-36s %6s %9s %10s  %s" "start -> end" "count" "worst ns" "total ns" "worst path"]
foreach entry [lsort -real -index 2 [lmap {key value} $groups {list $key {*}$value}]] {
    lassign $entry key count worst total start end
    puts $handle [format "%-36s %6d %9.3f %10.1f  %s -> %s" $key $count $worst $total $start $end]
}
close $handle

# -----------------------------------------------------------------------------
# Paths and limits
# -----------------------------------------------------------------------------
set paths $flow_dir/reports/timing_place_paths.txt
utl::redirectFileBegin $paths
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

exec cat $report
