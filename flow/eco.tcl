# =============================================================================
# eco.tcl : last timing repairs on the routed database
# =============================================================================

source flow/settings.tcl
set_thread_count 8

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# The layout is extracted in a session of its own, because extraction drops
# the router's patches from the database. Nominal rules, the cut resistances
# of the technology LEF, and the capacitance spread of the kit's other rule
# sets at the slow and fast corners.
if {[info exists ::env(ECO_EXTRACT)]} {
    read_db $flow_dir/route.odb
    set handle [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
    set lef [read $handle]
    close $handle
    set cut 0
    foreach line [split $lef \n] {
        if {[regexp {^\s*LAYER\s+(\w+)} $line -> layer]} { set cut 0 }
        if {[regexp {^\s*TYPE\s+CUT\M} $line]} { set cut 1 }
        if {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $flow_dir/eco_nominal.spef
    set handle [open $flow_dir/eco_nominal.spef]
    set spef [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set handle [open $flow_dir/eco_$corner.spef w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
        close $handle
    }
    exit
}

load_stage $flow_dir/route.odb
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_constraints {constraints/func.sdc constraints/flow.sdc}

set block [ord::get_db_block]

# Repair buffers on nets that cross the SRAM rows are clamped to the core's
# edge and stick out of it. Pulled inside, they fall within a fence's reach and
# join it, where the legalizer finds rows.
proc pull_into_core {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$box getDX])}]
        set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$box getDY])}]
        if {$inside_x != $x || $inside_y != $y} { $inst setLocation $inside_x $inside_y }
    }
}

# Diodes go beside the pins that they protect, which in the octave channel is
# inside an exclusive fence that they are not members of. The fences open for
# antenna repair, and the diodes then join the fence they stand in.
proc repair_antennas_in_fences {args} {
    set block [ord::get_db_block]
    set exclusive {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            lappend exclusive $region
            $region setRegionType INCLUSIVE
        }
    }
    repair_antennas sg13g2_antennanp {*}$args
    adopt_fenced_cells
    foreach region $exclusive {
        $region setRegionType EXCLUSIVE
    }
}

set report $flow_dir/reports/eco.txt
set handle [open $report w]
close $handle

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Sign-off's own extraction is read where it covers every routed net of this
# database, and the layout is extracted here otherwise.
set parasitics {
    slow build/signoff/derby_dmap/parasitics/slow_1p08V_125C.spef
    fast build/signoff/derby_dmap/parasitics/fast_1p32V_m40C.spef
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { incr routed }
}

proc spef_net_count {file} {
    set count 0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match {\*D_NET *} $line]} { incr count }
    }
    close $handle
    return $count
}

set source "sign-off parasitics"
dict for {corner file} $parasitics {
    if {![file exists $file] || [file mtime $file] < [file mtime $flow_dir/route.odb] || [spef_net_count $file] != $routed} {
        set source "own extraction"
    }
}
if {$source eq "own extraction"} {
    file mkdir $flow_dir/logs
    exec env ECO_EXTRACT=1 openroad -no_init -exit flow/eco.tcl >& $flow_dir/logs/eco_extract.log
    set parasitics [list slow $flow_dir/eco_slow.spef fast $flow_dir/eco_fast.spef]
}

# A flat layout may carry slashes in its names, so the divider is the file's own.
dict for {corner file} $parasitics {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef -corner $corner $file
    sta::set_path_divider /
}

proc violations {} {
    utl::teeStringBegin
    report_check_types -max_fanout -violators
    set fanout [llength [regexp -all -inline -line {VIOLATED} [utl::teeStringEnd]]]
    return [list \
        setup       [format %.3f [sta::worst_slack -max -scene slow]] \
        hold_slow   [format %.3f [sta::worst_slack -min -scene slow]] \
        hold_fast   [format %.3f [sta::worst_slack -min -scene fast]] \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      $fanout]
}

set before [violations]
set handle [open $report a]
puts $handle "parasitics: $source"
puts $handle "before: $before"
close $handle
puts "parasitics: $source"
puts "before: $before"

dict with before {
    set clean [expr {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0 && $slew == 0 && $capacitance == 0 && $fanout == 0}]
}
if {$clean} {
    save_stage eco
    exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every net is fingerprinted by its pins and their cells' places, so that only
# the nets that the repair touched lose their wires.
proc net_prints {} {
    set prints {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
        }
        dict set prints [$net getName] [lsort $pins]
    }
    return $prints
}

set prints_before [net_prints]
remove_fillers

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering

set hold_margin 0.05
set hold_only {}
foreach cell [get_lib_cells */sg13g2_buf_*] {
    if {[get_name $cell] ni $tech(hold_cells)} { lappend hold_only [get_name $cell] }
}
set hold_only [lsort -unique $hold_only]
set_dont_use $hold_only
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_dont_use $tech(dont_use)
unset_dont_use $hold_only

set after [violations]
set handle [open $report a]
puts $handle "after repair, changed nets estimated: $after"
close $handle
puts "after repair: $after"

# Cells that the repair left alone are locked, so that legalizing moves only
# new and resized cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
pull_into_core
adopt_fenced_cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set touched 0
set prints_after [net_prints]
dict for {name pins} $prints_after {
    if {[dict exists $prints_before $name] && [dict get $prints_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
global_route -end_incremental
puts "nets rerouted: $touched"
if {!$touched} {
    filler_placement $tech(fill_cells)
    save_stage eco
    exit
}

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------
set route_arguments [list \
    -output_drc  $flow_dir/reports/eco_drc.rpt \
    -output_maze $flow_dir/reports/eco_maze.log \
    -droute_end_iter 64 \
    -verbose 1]
detailed_route {*}$route_arguments

set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas_in_fences -iterations 1 -ratio_margin 10
    detailed_route {*}$route_arguments
    incr rounds
}

filler_placement $tech(fill_cells)
global_connect
check_placement

set handle [open $report a]
puts $handle "nets rerouted: $touched"
puts $handle "router violations: [drt::detailed_route_num_drvs]"
puts $handle "antenna violations: [check_antennas]"
close $handle

save_stage eco
