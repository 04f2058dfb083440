# =============================================================================
# cell_lists.tcl : barred cells outside their allowed use
# =============================================================================
# Usage: openroad -no_init -exit checks/cell_lists.tcl
# Reads $CHECK_ODB (default $FLOW_DIR/final.odb) and exits 1 where a cell of
# tech(dont_use) stands outside its allowed use (flow/settings.tcl).

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/final.odb"}]
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    puts "FAIL  cell_lists  $database holds no placed block"
    exit 1
}

# Allowed uses, counted for the report
set delay_cells [lsearch -all -inline -glob $tech(hold_cells) sg13g2_dlygate*]
set allowed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $tech(dont_use)} { dict incr allowed $master }
}
set found [barred_cells]
foreach item $found { dict incr allowed [lindex $item 1] -1 }

set report $flow_dir/reports/cell_lists.txt
set handle [open $report w]
puts $handle "Barred cells in $database"
puts $handle [format "%-24s %8s %8s" cell allowed outside]
set outside {}
foreach item $found { dict incr outside [lindex $item 1] }
foreach master [lsort -unique [concat [dict keys $allowed] [dict keys $outside]]] {
    set bad [expr {[dict exists $outside $master] ? [dict get $outside $master] : 0}]
    puts $handle [format "%-24s %8d %8d" $master [dict get $allowed $master] $bad]
}
foreach item $found { puts $handle "outside  [join $item {  }]" }
close $handle

set handle [open $report]
puts -nonewline [read $handle]
close $handle
if {[llength $found]} {
    puts "FAIL  cell_lists  [llength $found] barred cells outside their allowed use"
    exit 1
}
puts "PASS  cell_lists  [llength [$block getInsts]] cells, none barred outside its allowed use"
exit 0
