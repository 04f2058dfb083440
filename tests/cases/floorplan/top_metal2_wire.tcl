# =============================================================================
# top_metal2_wire.tcl : final layout with a routed TopMetal2 wire
# =============================================================================
# Writes $FLOW_DIR/cases/top_metal2_wire.odb from the final layout with one
# signal net routed on TopMetal2. The floorplan check reads routed wires from
# a DEF, so this is the input on which that branch alone must fail.

source flow/settings.tcl
read_db $flow_dir/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A 200 um segment over the core
set net [odb::dbNet_create $block case_top_metal2]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer TopMetal2] ROUTED
$encoder addPoint [expr {100 * $dbu}] [expr {200 * $dbu}]
$encoder addPoint [expr {300 * $dbu}] [expr {200 * $dbu}]
$encoder end

file mkdir $flow_dir/cases
write_db $flow_dir/cases/top_metal2_wire.odb
