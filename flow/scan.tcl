# =============================================================================
# scan.tcl : replace every flop by its scan flop
# =============================================================================

source flow/settings.tcl

read_physical_views
read_timing_views
read_verilog $flow_dir/synth.v
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Scan twins
# -----------------------------------------------------------------------------
# The weakest drive of each flop is barred from signal use, so every flop
# becomes the smallest scan flop that is still allowed.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_2
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
dict for {plain scan} $scan_twin {
    if {$scan in $tech(dont_use)} { error "scan twin $scan of $plain is barred" }
}

set scan_enable [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $scan_twin $master_name]} {
        if {[$master isSequential] && $master_name ni $tech(clock_gates) && ![$master isBlock]} {
            error "[$inst getName]: $master_name has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

set handle [open $flow_dir/reports/scan.txt w]
puts $handle "scan flops: $swapped"
close $handle
puts "scan flops: $swapped"

write_verilog $flow_dir/scan.v
save_stage scan
