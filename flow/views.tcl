# =============================================================================
# views.tcl : timing views and netlists from the final database
# =============================================================================

source flow/settings.tcl
set_thread_count 2

set views_dir $flow_dir/views
set model_dir $flow_dir/views/model
file mkdir $views_dir $model_dir $flow_dir/logs

# Kit views by corner; SRAM views exist only down to -55 C at the fast corner.
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner {corner} {
    global corner_views kit octave_master capture_master flow_dir views_dir design
    lassign [dict get $corner_views $corner] stdcell sram
    read_db $flow_dir/final.odb
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib
    read_liberty $kit/sg13g2_sram/lib/${octave_master}_$sram.lib
    read_liberty $kit/sg13g2_sram/lib/${capture_master}_$sram.lib
    read_spef $views_dir/${design}_$corner.spef
    set ::clock_tree_built 1
}

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------
# Written as the timer read them at the slow corner, port delays resolved
# against this layout's clock arrival.
if {[info exists ::env(VIEW_MODE)]} {
    read_corner slow
    read_constraints constraints/$::env(VIEW_MODE).sdc
    write_sdc $views_dir/${design}_$::env(VIEW_MODE).sdc
    exit
}

# -----------------------------------------------------------------------------
# Liberty model of one corner
# -----------------------------------------------------------------------------
# Each corner's model is made in a session of its own: with several corners
# loaded, the fast model took the slow clock-to-output. The constraints carry
# no driving cell, because set_drive does not replace one and the model would
# otherwise count the driver into every arc, the clock ports included.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_corner $corner
    read_constraints $model_dir/${design}_func.sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
    exit
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
read_db $flow_dir/final.odb
write_verilog -remove_cells $tech(fill_cells) $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $tech(fill_cells) $views_dir/${design}_supplies.v

# -----------------------------------------------------------------------------
# Constraints and models
# -----------------------------------------------------------------------------
foreach mode {func shift} {
    exec env VIEW_MODE=$mode openroad -no_init -no_splash -exit flow/views.tcl >& $flow_dir/logs/views_$mode.log
}

set handle [open $views_dir/${design}_func.sdc]
set lines [split [read $handle] \n]
close $handle
set undriven [lsearch -all -inline -not -regexp $lines {^set_driving_cell\M}]
set handle [open $model_dir/${design}_func.sdc w]
puts -nonewline $handle [join $undriven \n]
close $handle

foreach corner [dict keys $corner_views] {
    exec env VIEW_CORNER=$corner openroad -no_init -no_splash -exit flow/views.tcl >& $flow_dir/logs/views_$corner.log
}
