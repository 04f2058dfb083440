# =============================================================================
# long_crossing.tcl : the planned crossing routed three times as long
# =============================================================================
# Usage: openroad -no_init -exit tests/cases/clock_route/long_crossing.tcl
# Judges the global route's own wire length report of octave_clock_cross, then
# a copy with each of its layer lengths tripled, which must be a miss.

source flow/settings.tcl
source flow/procs.tcl
read_db $flow_dir/groute.odb
set lengths $flow_dir/reports/groute_wire_length.csv
file mkdir $flow_dir/cases
set report $flow_dir/cases/long_crossing.txt
file delete -force $report

set miss [judge_crossing_route $lengths $report]
puts "as routed: [expr {$miss eq "" ? "met" : $miss}]"

set header {}
set copy $flow_dir/cases/long_crossing.csv
set input [open $lengths]
set output [open $copy w]
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $header]} {
        set header $words
    } elseif {[lindex $words [lsearch -exact $header net]] eq "octave_clock_cross"} {
        set line [join [lmap column $header word $words {
            expr {[regexp {^Metal\d_wl$} $column] ? $word * 3 : $word}
        }] " "]
    }
    puts $output $line
}
close $input
close $output

set miss [judge_crossing_route $copy $report]
if {$miss eq ""} {
    puts "judge_crossing_route passed a crossing three times as long"
    exit 1
}
puts "judge_crossing_route failed the long crossing, as it must: $miss"
