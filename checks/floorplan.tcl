# =============================================================================
# floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================
# Usage: CHECK_ODB=build/flow/global_place.odb openroad -exit checks/floorplan.tcl

source flow/settings.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db_tech [[ord::get_db] getTech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc verdict {passed label detail} {
    puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $label $detail]
    if {!$passed} { incr ::failures }
}

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Outline, from the floorplan database
# -----------------------------------------------------------------------------
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $flow_dir/floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
set aspect [expr {[$floorplan_core dx] / double([$floorplan_core dy])}]
verdict [expr {abs($utilization - 54.0) <= 0.5}] "utilization" [format "%.2f %% at floorplan, target 54" $utilization]
verdict [expr {abs($aspect - 1.4) <= 0.01}] "aspect" [format "%.3f, target 1.4" $aspect]
verdict [expr {[$core xMin] == [$floorplan_core xMin] && [$core yMin] == [$floorplan_core yMin] &&
               [$core xMax] == [$floorplan_core xMax] && [$core yMax] == [$floorplan_core yMax]}] \
    "outline" [format "core %.2f x %.2f um, as at floorplan" [micron [$core dx]] [micron [$core dy]]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set octave  [macros_of $octave_master]
set capture [macros_of $capture_master]
verdict [expr {[llength $octave] == 6 && [llength $capture] == 2}] "macro count" "[llength $octave] octave, [llength $capture] capture"

foreach inst [concat $octave $capture] {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict [expr {$inside && $fixed}] "macro placed" "[$inst getName] [$inst getPlacementStatus]"
}

for {set column 0} {$column < 3 && [llength $octave] == 6} {incr column} {
    set upper [lindex $octave $column]
    set lower [lindex $octave [expr {$column + 3}]]
    set channel [micron [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    verdict [expr {[$upper getOrient] eq "R0" && [[$upper getBBox] yMax] == [$core yMax]}] "octave north row" \
        "[$upper getName] [$upper getOrient] on the north edge, pins facing south"
    verdict [expr {[$lower getOrient] eq "MX" && [[$lower getBBox] xMin] == [[$upper getBBox] xMin] && $channel >= 140.0}] \
        "octave lower row" [format "%s %s under its partner, channel %.1f um" [$lower getName] [$lower getOrient] $channel]
}

if {[llength $capture] == 2} {
    lassign $capture left right
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst $capture {
        verdict [expr {[$inst getOrient] eq "MX" && [[$inst getBBox] yMin] == [$core yMin]}] "capture row" \
            "[$inst getName] [$inst getOrient] on the south edge, pins facing north"
    }
    verdict [expr {[[$left getBBox] xMax] < $centre && [[$right getBBox] xMin] > $centre}] "clock entry" \
        [format "gap %.1f um on the centre line" [micron [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]]
}

set fenced 0
set engine 0
foreach inst [$block getInsts] {
    if {![string match "u_octave.*" [$inst getName]] || [[$inst getMaster] isBlock]} continue
    incr engine
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL" && [[$group getRegion] getRegionType] eq "EXCLUSIVE"} { incr fenced }
}
verdict [expr {$engine > 0 && $fenced == $engine}] "octave fence" "$fenced of $engine octave engine cells fenced into the channel"

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
set halo [expr {round(15.0 * $dbu) - 1}]
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst [concat $octave $capture] {
        set macro [$inst getBBox]
        if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} { incr intruders }
    }
}
verdict [expr {$intruders == 0}] "halos" "$intruders rows within 15 um of an SRAM"

set soft [llength [lsearch -all [lmap blockage [$block getBlockages] {$blockage isSoft}] 1]]
verdict [expr {$soft >= 5}] "soft blockages" "$soft over channel mouths and the clock entry"

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
set sides {
    {^dfr_}                          west
    {^ref_}                          west
    {^fw_}                           east
    {^(reg_|clk_|rst_|scan_|test_)}  south
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} { set expected $side; break }
    }
    set actual ""
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] == [$die xMin]} { set actual west }
            if {[$box xMax] == [$die xMax]} { set actual east }
            if {[$box yMin] == [$die yMin]} { set actual south }
            if {[$box yMax] == [$die yMax]} { set actual north }
        }
    }
    if {$expected eq "" || $actual ne $expected} { lappend misplaced "$name:$actual" }
}
verdict [expr {![llength $misplaced]}] "pin sides" \
    "[llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]] ports, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 7] : {none}}]"

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
set top_signal [[$db_tech findLayer Metal5] getRoutingLevel]
verdict [expr {[$block getMaxRoutingLayer] <= $top_signal && [$block getMinRoutingLayer] >= 1}] "routing layers" \
    "signal routing on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], Metal5 is $top_signal"

set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { incr high_pins }
        }
    }
}
verdict [expr {$high_pins == 0}] "signal pins" "$high_pins signal pin shapes above Metal5"

set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} { incr top_metal2 }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
# Routed signal wires are read from a DEF of the loaded database, since the
# database's wire shapes have no Tcl iterator: every routed segment on
# TopMetal2 names the layer there.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed} {
    set def_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] floorplan_check_[pid].def]
    write_def $def_file
    set handle [open $def_file]
    set section ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^(NETS|SPECIALNETS|PINS)\M} $line -> name]} { set section $name }
        if {[regexp {^END (NETS|SPECIALNETS|PINS)} $line]} { set section "" }
        if {$section eq "NETS" && [regexp {\mTopMetal2\M} $line]} { incr top_metal2 }
    }
    close $handle
    file delete $def_file
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
verdict [expr {$top_metal2 == 0}] "TopMetal2" "$top_metal2 shapes"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain is traced back from its scan_out port to its scan_in port.
set chain_clock {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_reg}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}

# Buffers and delay cells that repair put on a chain's nets are passed
# through.
proc chain_driver {net} {
    set source [driver_of $net]
    while {$source ne "NULL" && [string match "*dbInst*" $source]
           && [regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]]} {
        set input [[$source findITerm A] getNet]
        if {$input eq "NULL"} { return NULL }
        set source [driver_of $input]
    }
    return $source
}

set chained 0
dict for {chain clock} $chain_clock {
    set source [chain_driver [[$block findBTerm scan_out\[$chain\]] getNet]]
    set length 0
    set wrong_clock 0
    set last $source
    while {$source ne "NULL" && [string match "*dbInst*" $source] && [$source findITerm SCD] ne "NULL"} {
        if {[clock_source [[$source findITerm CLK] getNet]] ne $clock} { incr wrong_clock }
        incr length
        set net [[$source findITerm SCD] getNet]
        if {$net eq "NULL" || $length > $scan_flops} { set source NULL; break }
        set source [chain_driver $net]
    }
    set closed [expr {$source ne "NULL" && [string match "*dbBTerm*" $source] && [$source getName] eq "scan_in\[$chain\]"}]

    # The last flop must not be a synchronizer's first stage, whose output
    # feeds only the data input of the next flop.
    set ends_on_first_stage 0
    if {$length && [string match "*dbInst*" $last]} {
        set loads {}
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} { lappend loads $iterm }
        }
        set others [expr {[llength [[[$last findITerm Q] getNet] getITerms]] - 1 - [llength $loads]}]
        set ends_on_first_stage [expr {[llength $loads] == 1 && $others <= 1}]
    }
    verdict [expr {$closed && $length > 0 && !$wrong_clock && !$ends_on_first_stage}] "scan chain $chain" \
        "$length flops on $clock, [expr {$closed ? "from scan_in\[$chain\]" : "open"}], $wrong_clock on another clock[expr {$ends_on_first_stage ? ", ends on a synchronizer's first stage" : ""}]"
    incr chained $length
}
verdict [expr {$chained == $scan_flops}] "scan coverage" "$chained of $scan_flops scan flops on chains"

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
