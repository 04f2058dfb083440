# =============================================================================
# barred_buffer.tcl : one repair buffer swapped to the barred weakest buffer
# =============================================================================
# Usage: openroad -no_init -exit tests/cases/cell_lists/barred_buffer.tcl
# Writes $FLOW_DIR/cases/barred_buffer.odb from the final layout, with the
# first sg13g2_buf_2 by name made an sg13g2_buf_1 in place, its placement
# and wires left as they are. checks/cell_lists.tcl must fail on it.

source flow/settings.tcl
read_db $flow_dir/final.odb
set block [ord::get_db_block]

set names [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_buf_2" ? [$inst getName] : [continue]}
}]]
if {![llength $names]} {
    puts "barred_buffer: no sg13g2_buf_2 in the final layout"
    exit 1
}
set inst [$block findInst [lindex $names 0]]
if {![$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]]} {
    puts "barred_buffer: [lindex $names 0] could not take sg13g2_buf_1"
    exit 1
}
puts "barred_buffer: [lindex $names 0] is now sg13g2_buf_1"
file mkdir $flow_dir/cases
write_db $flow_dir/cases/barred_buffer.odb
