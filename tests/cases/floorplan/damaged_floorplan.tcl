# =============================================================================
# damaged_floorplan.tcl : placed design with floorplan faults planted
# =============================================================================
# Writes a copy of the placed database in which the floorplan check must fail:
# octave SRAM 0 flipped, a frequency word port moved to the west edge, a
# TopMetal2 strap added and one scan chain cut.

source flow/settings.tcl
read_db $flow_dir/global_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Octave SRAM 0 turned pins north
foreach inst [$block getInsts] {
    if {[string match "*octave_sram_0*" [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}

# fw_valid on the west edge
set bterm [$block findBTerm fw_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 0 [expr {500 * $dbu}] $width [expr {500 * $dbu + $height}]
$pin setPlacementStatus PLACED

# A TopMetal2 strap on VDD
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer TopMetal2] 0 [expr {100 * $dbu}] [expr {1000 * $dbu}] [expr {104 * $dbu}] STRIPE

# Chain 3 cut at its scan input
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} continue
    set source [driver_of [$scan_data getNet]]
    if {[string match "*dbBTerm*" $source] && [$source getName] eq "scan_in\[3\]"} { $scan_data disconnect }
}

file mkdir $flow_dir/cases
write_db $flow_dir/cases/damaged.odb
