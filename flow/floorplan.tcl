# =============================================================================
# floorplan.tcl : the frozen core outline around the scan netlist
# =============================================================================

source flow/settings.tcl
load_stage $flow_dir/scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The outline was fixed at RTL freeze (Requirements, requirement 5): the
# standard cells and macros of the frozen netlist filled 54% of a core 1.4
# times as wide as it is tall, which gave a core of 4961 sites by 450 rows and
# a die of 2401.44 x 1723.68 um. The outline stays there whatever the netlist
# weighs now; the report gives the utilization that results.
set site_width  0.48
set row_height  3.78
set core_sites  4961
set core_rows   450

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# The margin holds the pins and the ends of the supply straps.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set handle [open $flow_dir/reports/floorplan.txt w]
foreach {label value} [list \
    "cell area um2"      [format %.0f $cell_area] \
    "macro area um2"     [format %.0f $macro_area] \
    "core width um"      [format %.2f $core_width] \
    "core height um"     [format %.2f $core_height] \
    "aspect"             [format %.3f [expr {$core_width / $core_height}]] \
    "utilization %"      [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
    puts $handle [format "%-20s %s" $label $value]
    puts [format "%-20s %s" $label $value]
}
close $handle

save_stage floorplan
