# =============================================================================
# pin_place.tcl : port order on each edge
# =============================================================================

source flow/settings.tcl
load_stage $flow_dir/macro_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Port names of a bus, least significant bit first
proc bits {bus} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend names [list $index [$bterm getName]]
        }
    }
    if {![llength $names]} { error "no port of bus $bus" }
    return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# Spreads the ports evenly from first to last along one edge, on the track grid.
proc place_edge {edge names first last} {
    global die_right pin_report
    set layer [expr {$edge in {west east} ? "Metal3" : "Metal2"}]
    set pitch [expr {$edge in {west east} ? 0.42 : 0.48}]
    set size  [expr {$edge in {west east} ? {0.8 0.2} : {0.2 0.8}}]
    set step  [expr {[llength $names] > 1 ? ($last - $first) / ([llength $names] - 1) : 0}]
    set position $first
    foreach name $names {
        set along [expr {round($position / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_right $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend pin_report [format "%-6s %-14s %9.2f" $edge $name $along]
        set position [expr {$position + $step}]
    }
}

# -----------------------------------------------------------------------------
# Free stretches of each edge
# -----------------------------------------------------------------------------
# West and east ports stay in the middle band between the capture SRAMs and the
# lower octave row, so that no port wire has to run around a macro.
set halo 15.0
set band_bottom 0.0
set band_top    1e9
set capture_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $capture_master} {
        set band_bottom [expr {max($band_bottom, [micron [$box yMax]] + $halo)}]
        lappend capture_boxes [list [micron [$box xMin]] [micron [$box xMax]]]
    } elseif {$master eq $octave_master} {
        set band_top [expr {min($band_top, [micron [$box yMin]] - $halo)}]
    }
}
lassign [lsort -real -index 0 $capture_boxes] capture_left capture_right
set core [$block getCoreArea]
set core_left  [micron [$core xMin]]
set core_right [micron [$core xMax]]

set pin_report {}

# -----------------------------------------------------------------------------
# West: deframer link in the south half, reference phase in the north half
# -----------------------------------------------------------------------------
set band_middle [expr {($band_bottom + $band_top) / 2}]
place_edge west [concat dfr_valid [bits dfr_data] dfr_ready] [expr {$band_bottom + 10}] [expr {$band_middle - 5}]
place_edge west [concat [bits ref_phase] [bits ref_slot]]    [expr {$band_middle + 5}] [expr {$band_top - 10}]

# -----------------------------------------------------------------------------
# East: frequency words in the middle of the band
# -----------------------------------------------------------------------------
set fw_ports [concat fw_valid [bits fw_client] [bits fw_word]]
set span [expr {10.0 * ([llength $fw_ports] - 1)}]
place_edge east $fw_ports [expr {$band_middle - $span / 2}] [expr {$band_middle + $span / 2}]

# -----------------------------------------------------------------------------
# South
# -----------------------------------------------------------------------------
# The register port, its clock and reset and chain 7 (clk_reg) sit west of
# capture SRAM 0, next to the register bridge. clk_core enters through the gap
# between the capture SRAMs, and the other test ports sit east of SRAM 1.
set register_ports [concat clk_reg rst_reg_n reg_req reg_we [bits reg_addr] [bits reg_wdata] \
    reg_ack reg_err [bits reg_rdata] scan_in[7] scan_out[7]]
place_edge south $register_ports [expr {$core_left + 10}] [expr {[lindex $capture_left 0] - $halo}]

place_edge south clk_core [expr {([lindex $capture_left 1] + [lindex $capture_right 0]) / 2}] 0

set test_ports [list rst_core_n test_mode scan_en]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend test_ports scan_in\[$chain\] scan_out\[$chain\]
}
place_edge south $test_ports [expr {[lindex $capture_right 1] + $halo}] [expr {$core_right - 10}]

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

set handle [open $flow_dir/reports/pin_place.txt w]
puts $handle [join $pin_report \n]
close $handle

save_stage pin_place
