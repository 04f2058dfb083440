# =============================================================================
# finish.tcl : fill, extraction, final database and hand-off views
# =============================================================================

source flow/settings.tcl
source flow/procs.tcl
set_thread_count 8

set views_dir $flow_dir/views
file mkdir $views_dir $flow_dir/logs

# -----------------------------------------------------------------------------
# Timing on extracted parasitics
# -----------------------------------------------------------------------------
# The report is made in a session of its own, timed as sign-off times the
# layout. Parasitics are read ahead of the constraints, so that port delays
# resolve against the extracted clock arrival, and func.sdc stands alone,
# since flow.sdc releases the test inputs for repair only. The standard cells
# are timed on the kit's Liberty, the same files as the stages and sign-off.
if {[info exists ::env(FINAL_REPORT)]} {
    read_db $flow_dir/final.odb
    read_timing_views
    foreach corner {slow fast} {
        read_spef -corner $corner $views_dir/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc

    set report $flow_dir/reports/final.txt
    set handle [open $report w]
    close $handle
    append_report $report report_parasitic_annotation
    append_report $report report_tns
    append_report $report report_wns
    append_report $report report_worst_slack -max
    append_report $report report_worst_slack -min
    append_report $report report_check_types -max_slew -max_capacitance -max_fanout -violators
    append_report $report report_clock_skew
    append_report $report report_design_area
    append_report $report report_checks -path_delay max -corner slow -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4
    write_endpoint_slacks $flow_dir/reports/endpoints_extracted.txt
    exit
}

load_stage $flow_dir/eco.odb
set ::clock_tree_built 1
read_constraints {constraints/func.sdc constraints/flow.sdc}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------
filler_placement $tech(fill_cells)
global_connect
check_placement

# -----------------------------------------------------------------------------
# Final database, DEF and netlist
# -----------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
save_stage final
write_def $flow_dir/final.def
write_verilog -remove_cells $tech(fill_cells) $flow_dir/final.v
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# Nominal rules, with the capacitance spread of the kit's other rule sets at
# the slow and fast corners (flow/procs.tcl).
extract_corners $views_dir/${design}_ $capacitance_scale
file rename -force $views_dir/${design}_nominal.spef $flow_dir/extracted.spef

exec env FINAL_REPORT=1 openroad -no_init -exit flow/finish.tcl >& $flow_dir/logs/final_report.log

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The LEF files are named in full, because KLayout otherwise looks for them
# beside the DEF and streams a layout without vias, warning only.
set lef_files [list \
    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$octave_master.lef \
    $kit/sg13g2_sram/lef/$capture_master.lef]
set gds_files [list \
    $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $kit/sg13g2_sram/gds/$octave_master.gds \
    $kit/sg13g2_sram/gds/$capture_master.gds]

set stream {
import re
import sys
import klayout.db as db

tech_file, map_file, def_file, out_file, top_name = sys.argv[1:6]
lef_files = sys.argv[6].split()
gds_files = sys.argv[7].split()

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds_file in gds_files:
    layout.read(gds_file)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# The SRAM views carry empty placeholder cells of their bit-cell kit.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not placeholders.match(cell.name)]
orphans = [cell.name for cell in final.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
for name in empty:
    print(f"empty cell {name}")
for name in orphans:
    print(f"orphan cell {name}")
if empty or orphans:
    sys.exit(1)
final.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in final.each_cell())} cells")
}
exec $::env(PYTHON_EXE) - $platform/sg13g2.lyt $platform/sg13g2.map $flow_dir/final.def $flow_dir/final.gds \
    $design $lef_files $gds_files << $stream >@ stdout 2>@ stderr

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
exec $::env(PYTHON_EXE) flow/layout_image.py $flow_dir/final.def runs/layout.png >@ stdout 2>@ stderr
