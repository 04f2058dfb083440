# Trial eco_lead_sizes: the ECO's measured lead step (flow/eco.tcl,
# set_sram_leads) tried on a routed database and its extraction, without
# applying any change. Usage, from the repository's top:
#   FLOW_DIR=F TRIAL_ODB=F/eco.odb TRIAL_SPEF=F/eco_ openroad -no_init -exit runs/trials/eco_lead_sizes.tcl
# where TRIAL_SPEF is the prefix of the slow and fast extraction files.
# For each macro outside the ECO's lead window it prints the lead, the
# branch's own buffers and the best single and paired resize as measured.
source flow/settings.tcl
source flow/procs.tcl
source flow/macro_diodes.tcl
set_thread_count 4
load_stage $::env(TRIAL_ODB)
set ::clock_tree_built 1
read_constraints {constraints/func.sdc constraints/flow.sdc}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ECO's procedures and lead settings, without running its stage
set handle [open flow/eco.tcl]
set command ""
foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^(proc |set (lead_|clock_net_slew|spacing_|resize_reach))} $command]} { eval $command }
    set command ""
}
close $handle
proc note {line} { puts $line }
# TRIAL_REACH, where set, replaces the ECO's resize reach (um)
if {[info exists ::env(TRIAL_REACH)]} { set resize_reach $::env(TRIAL_REACH) }

read_parasitics [list slow $::env(TRIAL_SPEF)slow.spef fast $::env(TRIAL_SPEF)fast.spef]
note_leads "trial"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set neighbours [neighbour_clock_pins $inst]
    set pins {}
    foreach term {A_CLK B_CLK} {
        set iterm [$inst findITerm $term]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins [get_pins [$inst getName]/$term] }
    }
    set lead [macro_lead $pins $neighbours]
    set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]]]
    set chain [branch_chain $buffer]
    # Each of the branch's buffers with the spans of its input and output
    # nets (um), and whether the resize reach leaves it out
    foreach b $chain {
        set spans [lmap term {A X} {
            set box [[[$b findITerm $term] getNet] getTermBBox]
            format %.0f [expr {([$box dx] + [$box dy]) / double($dbu)}]
        }]
        puts [format "  %s %s: nets %s um, left out %d" [$b getName] [[$b getMaster] getName] [join $spans /] [long_nets_at $b]]
    }
    set started [clock milliseconds]
    set single [size_trials $pins $neighbours $chain 1]
    set pair [size_trials $pins $neighbours $chain 2]
    puts [format "%s lead %.3f in window %d; chain %s; single %s; pair %s; slew %.3f; %.1f s" [$inst getName] $lead [in_lead_window $lead] \
        [join [lmap b $chain {string cat [$b getName] : [[$b getMaster] getName]}] " "] $single $pair [branch_slew $chain] \
        [expr {([clock milliseconds] - $started) / 1000.0}]]
}
note_leads "trial after"
