# =============================================================================
# macro_place.tcl : octave and capture SRAM placement
# =============================================================================

source flow/settings.tcl
load_stage $flow_dir/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set centre      [expr {($core_left + $core_right) / 2}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc on_grid {value} {
    return [expr {floor($value / 0.48) * 0.48}]
}

set octave  [macros_of $octave_master]
set capture [macros_of $capture_master]
if {[llength $octave] != 6 || [llength $capture] != 2} {
    error "expected six octave and two capture SRAMs, found [llength $octave] and [llength $capture]"
}
lassign [size_of $octave_master]  octave_width  octave_height
lassign [size_of $capture_master] capture_width capture_height

# -----------------------------------------------------------------------------
# Octave SRAMs
# -----------------------------------------------------------------------------
# SRAMs 0 to 2 line the north edge with their pins facing south. SRAMs 3 to 5
# sit under their partners, pins facing north, across the octave channel.
set column_gap 40.0
set halo       15.0

# The octave engine is fenced into the channel between the rows, so that only
# its few ports cross the lower row. The channel holds the engine's cells at
# 55% density between the halos, and is never under 140 um.
set octave_cells {}
set octave_area  0.0
foreach inst [$block getInsts] {
    if {[string match "u_octave.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend octave_cells $inst
        set master [$inst getMaster]
        set octave_area [expr {$octave_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set channel_density 0.55
set octave_channel [expr {max(140.0, ceil($octave_area / $channel_density / ($core_right - $core_left) + 2 * $halo))}]

set row_width [expr {3 * $octave_width + 2 * $column_gap}]
if {$row_width > $core_right - $core_left} {
    error "the octave row needs [format %.1f $row_width] um and the core is [format %.1f [expr {$core_right - $core_left}]] um wide"
}
set row_left     [on_grid [expr {$centre - $row_width / 2}]]
set north_bottom [expr {$core_top - $octave_height}]
set south_bottom [expr {$north_bottom - $octave_channel - $octave_height}]

for {set column 0} {$column < 3} {incr column} {
    set x [on_grid [expr {$row_left + $column * ($octave_width + $column_gap)}]]
    place_macro -macro_name [lindex $octave $column]       -location [list $x $north_bottom] -orientation R0
    place_macro -macro_name [lindex $octave [expr {$column + 3}]] -location [list $x $south_bottom] -orientation MX
}

# -----------------------------------------------------------------------------
# Capture SRAMs
# -----------------------------------------------------------------------------
# Both sit on the south edge, pins facing north, either side of a gap on the
# centre line through which clk_core enters.
set clock_gap 40.0
place_macro -macro_name [lindex $capture 0] -orientation MX \
    -location [list [on_grid [expr {$centre - $clock_gap / 2 - $capture_width}]] $core_bottom]
place_macro -macro_name [lindex $capture 1] -orientation MX \
    -location [list [on_grid [expr {$centre + $clock_gap / 2}]] $core_bottom]

# -----------------------------------------------------------------------------
# Legality
# -----------------------------------------------------------------------------
set boxes {}
foreach name [concat $octave $capture] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# -----------------------------------------------------------------------------
# Halos and channel blockages
# -----------------------------------------------------------------------------
# A 15 um halo keeps cells off the SRAM edges and leaves the pin edge to the
# router. Row pieces under 80 um wide are dropped with it, since a column that
# narrow between SRAMs leads nowhere and would miss the supply straps.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 80

# Soft blockages keep the placer out of the mouths of the columns beside and
# between the octave SRAMs, and clear the clock entry above the capture gap.
# Repair and clock buffers may still go there.
proc soft_blockage {left bottom right top} {
    global core_left core_right
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set left  [expr {max($left, $core_left)}]
    set right [expr {min($right, $core_right)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

set columns [list $core_left]
for {set column 0} {$column < 3} {incr column} {
    set box [[$block findInst [lindex $octave $column]] getBBox]
    lappend columns [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
lappend columns $core_right
set channel_bottom [expr {$south_bottom + $octave_height}]
foreach {left right} $columns {
    soft_blockage [expr {$left - $halo}] $channel_bottom [expr {$right + $halo}] $north_bottom
}

set entry_height 45.0
soft_blockage [expr {$centre - $clock_gap}] [expr {$core_bottom + $capture_height}] \
    [expr {$centre + $clock_gap}] [expr {$core_bottom + $capture_height + $entry_height}]

# -----------------------------------------------------------------------------
# Octave fence
# -----------------------------------------------------------------------------
set fence_bottom [expr {round(($south_bottom + $octave_height + $halo) * $dbu)}]
set fence_top    [expr {round(($north_bottom - $halo) * $dbu)}]
set region [odb::dbRegion_create $block octave_channel]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] $fence_bottom [$core xMax] $fence_top
set group [odb::dbGroup_create $region octave_engine]
foreach inst $octave_cells {
    $group addInst $inst
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set handle [open $flow_dir/reports/macro_place.txt w]
set line [format "octave channel %.1f um for %d cells of %.0f um2" $octave_channel [llength $octave_cells] $octave_area]
puts $handle $line
puts $line
foreach name [concat $octave $capture] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set line [format "%-44s %-3s %9.2f %9.2f" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    puts $handle $line
    puts $line
}
close $handle

save_stage macro_place
