# =============================================================================
# eco.tcl : last timing repairs on the routed database
# =============================================================================

source flow/settings.tcl
source flow/procs.tcl
source flow/macro_diodes.tcl
set_thread_count 8

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# The layout is extracted in a session of its own, because extraction drops
# the router's patches from the database. Nominal rules, the cut resistances
# of the technology LEF, and the capacitance spread of the kit's other rule
# sets at the slow and fast corners. ECO_DB names the database of a later
# round.
if {[info exists ::env(ECO_EXTRACT)]} {
    read_db [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$flow_dir/route.odb"}]
    extract_corners $flow_dir/eco_ [dict filter $capacitance_scale key slow fast]
    exit
}

load_stage $flow_dir/route.odb
set ::clock_tree_built 1
read_constraints {constraints/func.sdc constraints/flow.sdc}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report $flow_dir/reports/eco.txt
file delete -force $flow_dir/eco_failed.odb
set handle [open $report w]
close $handle

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Every round reads the ECO's own extraction of the database in hand. An
# earlier form read sign-off's parasitics where a file newer than the routed
# database covered every routed net, so that the ECO's input hung on the dates
# and leftovers of the build folder, and two runs on one routed database began
# from different parasitics.

# Extracts the database in a session of its own and reads the result.
proc own_extraction {database} {
    global flow_dir
    file mkdir $flow_dir/logs
    exec env ECO_EXTRACT=1 ECO_DB=$database openroad -no_init -exit flow/eco.tcl >& $flow_dir/logs/eco_extract.log
    return [list slow $flow_dir/eco_slow.spef fast $flow_dir/eco_fast.spef]
}

# A flat layout may carry slashes in its names, so the divider is the file's own.
proc read_parasitics {parasitics} {
    dict for {corner file} $parasitics {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
        read_spef -corner $corner $file
        sta::set_path_divider /
    }
}

# Sign-off holds fanout to 8 with antenna diodes aside, so diodes are not
# counted here either.
proc fanout_violations {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
        }
        if {$loads > 8} { incr count }
    }
    return $count
}

# Pins of the design in the order of their slack against a transition or
# capacitance limit, from report_check_types with a count and without
# -violators: as a dict of pin name to the pair of limit and slack. OpenSTA's
# violator lists and counts treat a slack nearer zero than about 1 fF as
# zero: in run release_1_1 both left out
# u_octave.u_octave_sram_1.u_macro/A_DOUT[29] at 64.58 fF against 64, which
# report_check_types -verbose and sign-off showed. The listing is printed to
# five decimals: at the default two, in pF, that pin read -0.00 against a
# limit of 0.06 and passed. The listing must reach a
# pin with slack over the margin, so that no pin nearer its limit is left
# unread; a line that does not parse stops the ECO.
set limit_listing 2000
proc limit_listing {check} {
    global limit_listing
    utl::redirectStringBegin
    report_check_types $check -max_count $limit_listing -digits 5
    set text [utl::redirectStringEnd]
    set pins {}
    set last ""
    set lines 0
    foreach line [split $text \n] {
        if {![regexp {\((VIOLATED|MET)\)\s*$} $line]} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> name limit value slack]} {
            error "eco: unparsed $check line: $line"
        }
        if {![dict exists $pins $name] || $slack < [lindex [dict get $pins $name] 1]} {
            dict set pins $name [list $limit $slack]
        }
        set last [list $limit $slack]
        incr lines
    }
    if {$last eq ""} { error "eco: report_check_types $check listed no pin" }
    return [list $pins $last $lines]
}

# Pins whose slack against a transition or capacitance limit is under the
# given share of that limit
set limit_margin 0.02
proc limit_pins {check share} {
    global limit_margin limit_listing
    lassign [limit_listing $check] pins last lines
    lassign $last limit slack
    if {$lines >= $limit_listing && $slack < $limit_margin * $limit} {
        error "eco: $limit_listing pins listed for $check, the last still within [expr {100 * $limit_margin}]% of its limit"
    }
    set found {}
    dict for {name figures} $pins {
        lassign $figures limit slack
        if {$slack < $share * $limit} { lappend found $name }
    }
    return $found
}

proc violations {} {
    return [list \
        setup       [format %.3f [sta::worst_slack -max -scene slow]] \
        hold_slow   [format %.3f [sta::worst_slack -min -scene slow]] \
        hold_fast   [format %.3f [sta::worst_slack -min -scene fast]] \
        slew        [expr {max([sta::max_slew_violation_count], [llength [limit_pins -max_slew 0.0]])}] \
        capacitance [expr {max([sta::max_capacitance_violation_count], [llength [limit_pins -max_capacitance 0.0]])}] \
        fanout      [fanout_violations]]
}

proc clean {figures} {
    dict with figures {
        return [expr {$setup >= 0 && $hold_slow >= 0 && $hold_fast >= 0 && $slew == 0 && $capacitance == 0 && $fanout == 0}]
    }
}

proc note {line} {
    global report
    set handle [open $report a]
    puts $handle $line
    close $handle
    puts $line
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

# A gate on a failing path that drives long routed wire gets a buffer beside
# its output pin. The rebuffering of repair_timing failed on such nets
# (RSZ-0075), and single-strength gates were left driving 0.12 pF at 0.8 ns
# of slew. The buffer stands at the pin, not at the cell's origin, which for
# a macro is hundreds of microns away.
# A net that a round buffered and that the next extraction still finds over a
# limit gets the buffer's strongest size instead: in run release_1_0, 27 pins
# were over after the second round, on nets that the first rounds had
# buffered, and a third round with one buffer per net left them all.
set buffered {}
set strengthened {}
proc buffer_driver {pin} {
    global buffered strengthened dbu
    set net [get_nets -of_objects $pin]
    if {$net eq ""} return
    set net_name [get_full_name $net]
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} return
    if {$net_name in $buffered} {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
            replace_cell $cell sg13g2_buf_16
            lappend strengthened [get_full_name $cell]
        }
        return
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    }
    # Without explicit names, insert_buffer crashed in the name uniquifier.
    set name eco_buffer_[llength $buffered]
    while {[[ord::get_db_block] findInst $name] ne "NULL"} { append name _b }
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name $name -net_name ${name}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend buffered $net_name
}

# Driver pins of the nets with a pin over, or within the margin of, its
# transition or capacitance limit on the extraction. Macro inputs have limits
# of their own (0.6 ns on the octave SRAMs' data pins), which a driver's own
# slew does not show, and macro outputs small capacitance limits (64 fF on
# the octave SRAMs' data outputs), which routed wire reaches.
proc limit_violators {} {
    global limit_margin
    set drivers {}
    foreach name [concat [limit_pins -max_slew $limit_margin] [limit_pins -max_capacitance $limit_margin]] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $pin
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            lappend drivers $driver
        }
    }
    return [sort_pins $drivers]
}

# A register clocked straight from a net of the tree's upper levels, beside
# the leaf buffers that the net feeds, gets a leaf buffer of its own where its
# clock slew at the slow corner is over the leaves' 0.2 ns. The tree builder
# leaves about 40 registers on such nets; on the layout of run release_1_0
# one of them, u_octave.op_host[0], stood 325 um from its buffer and saw 372
# ps of clock slew at the typical corner against sign-off's 150 ps.
proc buffer_lone_sinks {} {
    global tech dbu
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set trunk 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master getName] in $tech(clock_buffers)} { set trunk 1; continue }
            if {[$master isBlock] || [$master getName] in $tech(clock_gates)} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [get_property $pin is_register_clock] && [get_property $pin slew_max] > 0.2} {
                lappend sinks [list $iterm $pin]
            }
        }
        if {!$trunk} continue
        foreach sink $sinks {
            lassign $sink iterm pin
            lassign [$iterm getAvgXY] found x y
            set name eco_leaf_$count
            insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name ${name}_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 4.0}]]
            incr count
        }
    }
    # The new nets are clock nets.
    foreach net [[ord::get_db_block] getNets] {
        if {[string match eco_leaf_*_net* [$net getName]]} { $net setSigType CLOCK }
    }
    return $count
}

# The clock tree as extracted. In run release_1_0 the tree's upper nets on the
# octave side, each a sg13g2_buf_8 driving 0.26 to 0.30 pF, put the octave
# registers' clock at up to 2.90 ns at the slow corner (2.7 ns allowed) and
# the SRAM clock leads at 0.81 to 1.19 ns, against 0.70 to 0.80 ns after the
# tree. A clock buffer whose net reaches a load with over 0.2 ns of slew at
# the slow corner gets the next size.
set clock_net_slew 0.2
proc strengthen_clock_nets {} {
    global clock_net_slew
    set next {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $next $master]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $clock_net_slew} continue
        set cell [get_cells -quiet [$inst getName]]
        if {$cell eq ""} continue
        replace_cell $cell [dict get $next $master]
        incr count
    }
    return $count
}

# A macro whose clock leads its registers by a time outside the ECO's lead
# window (lead_window below) at the slow corner gets the change of its
# branch that brings the lead nearest 0.75 ns. Resizing the branch's own
# buffers (the macro's clock buffer and the trim, repeat and feed buffers
# that drive nothing else) is tried on the extraction in hand: each size of
# tech(clock_buffers) on one buffer, and on two where no single change lands
# in the window, and the lead read back from the timing. A trial whose
# clock slew exceeds clock_net_slew is not taken, as the next round's
# strengthening would undo it. Where no resize lands in the window, a
# sg13g2_buf_4 stage ahead of the clock buffer (0.16 ns, measured on the
# extraction of run release_1_0_b) and the non-default rule on the branch's
# long nets (below) compete with the best resize on their expected delays.
set lead_step {stage 0.16}

# The ECO acts on leads outside a window 5 ps inside the insertion check's
# 0.70 to 0.80 ns at each end, since the check extracts the final database,
# after the antenna repair and fill, and the ECO reads its own extraction of
# each round's result: in run release_1_2_b the routed extraction put
# capture SRAM 1 at 0.701 ns and the ECO's last extraction at 0.700 ns,
# inside the window, so no round changed that branch, and the check read
# 0.700 ns less under 0.5 ps, outside it.
set lead_window {0.705 0.795}

# The one change that lengthens a lead: the branch's long nets take the
# clock tree's non-default rule of its root nets (double spacing). In trial
# branch_spacing (runs/clock_estimate.rst, section 4) that cut the
# capacitance of octave SRAMs 0 and 3's feed and repeat nets, 538 to 645 um
# on Metal5 along the south octave row, by about 38% and lengthened their
# leads by 0.047 and 0.043 ns, so about 0.022 ns for each long net. A
# stronger last buffer moved a lead by -0.003 ns there and is not offered.
set spacing_step 0.022
set spacing_length 300.0
set spaced_nets {}

# The rule of the tree's root nets: the first non-default rule met on the
# way down from the clock port through buffers
proc trunk_rule {} {
    global tech
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm clk_core] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$net getNonDefaultRule] ne "NULL"} { return [$net getNonDefaultRule] }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $tech(clock_buffers)} continue
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    error "eco: no non-default rule on the clk_core tree"
}

# The nets of a macro's branch that run over spacing_length without a
# non-default rule: from the macro's clock buffer up through its trim,
# repeat and feed buffers, the tap net excluded.
proc open_branch_nets {buffer} {
    global dbu spacing_length
    set found {}
    set inst $buffer
    set name [$buffer getName]
    while {$inst ne "NULL" && [string match ${name}* [$inst getName]]} {
        set net [[$inst findITerm X] getNet]
        set box [$net getTermBBox]
        if {[$net getNonDefaultRule] eq "NULL"
            && ([$box dx] + [$box dy]) / double($dbu) >= $spacing_length} {
            lappend found $net
        }
        set feeding [[$inst findITerm A] getNet]
        set inst NULL
        foreach iterm [$feeding getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
    }
    return $found
}

proc in_lead_window {lead} {
    global lead_window
    return [expr {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]}]
}

# The branch's own buffers, from the macro's clock buffer up to the one fed
# from the tap, which is left out. Resizing that one routes the tap net
# again with every sink on it: in trial eco_lead_apply two feeds resized on
# the octave channel's taps moved the other octave SRAMs' leads by about
# +0.03 and +0.1 ns.
proc branch_chain {buffer} {
    global tech macro_diode_master
    set chain {}
    set inst $buffer
    while {$inst ne "NULL" && [[$inst getMaster] getName] in $tech(clock_buffers)} {
        set net [[$inst findITerm A] getNet]
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $macro_diode_master} { incr loads }
        }
        if {$loads != 1} break
        lappend chain $inst
        set inst $driver
    }
    return $chain
}

# A resized cell's nets are routed again, and a long one can come back on
# other layers: in trial eco_lead_apply two repeaters resized on 400 um
# nets moved their leads by -0.112 and -0.116 ns against -0.050 and -0.040
# ns timed, where clock buffers between short nets came within 0.012 ns.
# Buffers whose nets span under resize_reach (um) are resized first. Where
# none of those lands a lead in the window, single resizes of the longer
# ones are timed too, since they are the only step that delays a macro's
# clock by less than a stage where its own buffer is already the smallest
# clock buffer: in an ECO without them octave SRAM 0 kept 0.814 ns and
# octave SRAM 3 0.796 ns (trial eco_lead_sizes on run release_1_5's
# routed database). A lead that the rerouting moves out again in the
# first round is set again in the second.
set resize_reach 100.0
proc long_nets_at {inst} {
    global dbu resize_reach
    foreach term {A X} {
        set box [[[$inst findITerm $term] getNet] getTermBBox]
        if {([$box dx] + [$box dy]) / double($dbu) >= $resize_reach} { return 1 }
    }
    return 0
}

# The macro's lead on the timing in hand
proc macro_lead {pins neighbours} {
    set flops [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $neighbours {get_property $pin arrival_max_rise}]] / [llength $neighbours]}]
    set at [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
    return [expr {$flops - $at}]
}

# The worst slew at the inputs on the nets of the given buffers, at either
# side of each
proc branch_slew {chain} {
    set worst 0.0
    foreach inst $chain {
        foreach term {A X} {
            foreach iterm [[[$inst findITerm $term] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq ""} continue
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

# Every resize of count (1 or 2) of the chain's buffers to another size of
# tech(clock_buffers), tried on the timing in hand and undone, the buffers
# on nets beyond resize_reach left out unless reach is 0. Returns the
# trial whose lead comes nearest 0.75 ns within clock_net_slew, as
# {{name master ...} lead}, or nothing.
proc size_trials {pins neighbours chain count {reach 1}} {
    global tech clock_net_slew
    set singles {}
    foreach buffer $chain {
        if {$reach && [long_nets_at $buffer]} continue
        set master [[$buffer getMaster] getName]
        foreach other $tech(clock_buffers) {
            if {$other ne $master} { lappend singles [list [$buffer getName] $other] }
        }
    }
    set trials [lmap single $singles { list $single }]
    if {$count == 2} {
        set trials {}
        foreach first $singles {
            foreach second $singles {
                if {[lindex $first 0] < [lindex $second 0]} { lappend trials [list $first $second] }
            }
        }
    }
    set best {}
    foreach trial $trials {
        set undo {}
        foreach change $trial {
            lassign $change name master
            set cell [get_cells $name]
            lappend undo $name [get_property $cell ref_name]
            replace_cell $cell $master
        }
        set lead [macro_lead $pins $neighbours]
        set slew [branch_slew $chain]
        foreach {name master} $undo { replace_cell [get_cells $name] $master }
        if {$slew > $clock_net_slew} continue
        if {![llength $best] || abs($lead - 0.75) < abs([lindex $best 1] - 0.75)} {
            set best [list [concat {*}$trial] $lead]
        }
    }
    return $best
}

proc set_sram_leads {round} {
    global dbu lead_step spacing_step spaced_nets
    set block [ord::get_db_block]
    set changes 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set neighbours [neighbour_clock_pins $inst]
        if {![llength $neighbours]} continue
        set pins {}
        foreach term {A_CLK B_CLK} {
            set iterm [$inst findITerm $term]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins [get_pins [$inst getName]/$term] }
        }
        if {![llength $pins]} continue
        set lead [macro_lead $pins $neighbours]
        if {[in_lead_window $lead]} continue

        # The branch from the macro's clock buffer up through its stages
        set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]]]

        # Resizes of the branch's own buffers, measured
        set chain [branch_chain $buffer]
        set best [size_trials $pins $neighbours $chain 1]
        if {![llength $best] || ![in_lead_window [lindex $best 1]]} {
            set pair [size_trials $pins $neighbours $chain 2]
            if {[llength $pair] && (![llength $best] || abs([lindex $pair 1] - 0.75) < abs([lindex $best 1] - 0.75))} {
                set best $pair
            }
        }
        if {![llength $best] || ![in_lead_window [lindex $best 1]]} {
            set far [size_trials $pins $neighbours $chain 1 0]
            if {[llength $far] && [in_lead_window [lindex $far 1]]} { set best $far }
        }
        # As changes with a delay added to the clock pin
        set candidates {}
        if {[llength $best]} {
            lappend candidates [list resize [expr {$lead - [lindex $best 1]}] [lindex $best 0]]
        }
        if {![llength $best] || ![in_lead_window [lindex $best 1]]} {
            lappend candidates [list add [dict get $lead_step stage] {}]
            set open_nets [open_branch_nets $buffer]
            if {[llength $open_nets]} {
                lappend candidates [list spacing [expr {-$spacing_step * [llength $open_nets]}] {}]
            }
        }
        set best [list none 0.0 {}]
        foreach candidate $candidates {
            if {abs($lead - [lindex $candidate 1] - 0.75) < abs($lead - [lindex $best 1] - 0.75)} { set best $candidate }
        }
        lassign $best change delta sizes
        switch -- $change {
            none {
                note [format "round %d: %s leads by %.3f ns, no change of its branch comes nearer 0.75 ns" $round [$inst getName] $lead]
                continue
            }
            add {
                lassign [$buffer getLocation] x y
                set name eco_lead_${round}_$changes
                insert_buffer -load_pins [get_pins [$buffer getName]/A] -buffer_cell sg13g2_buf_4 -buffer_name $name \
                    -net_name ${name}_net -location [list [expr {double($x) / $dbu - 6.0}] [expr {double($y) / $dbu}]]
            }
            spacing {
                # A load pin taken off and put back marks the net for the
                # incremental global route; the rounds take its wire off.
                set rule [trunk_rule]
                foreach net $open_nets {
                    $net setNonDefaultRule $rule
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm disconnect
                            $iterm connect $net
                            break
                        }
                    }
                    lappend spaced_nets [$net getName]
                }
            }
            resize {
                foreach {name master} $sizes { replace_cell [get_cells $name] $master }
            }
        }
        incr changes
        set what [switch -- $change {
            add { string cat "stage added" }
            spacing { string cat "[llength $open_nets] branch nets given [[trunk_rule] getName]" }
            resize { string cat "resized: [join [lmap {name master} $sizes {string cat $name { to } $master}] {, }]" }
        }]
        note [format "round %d: %s leads by %.3f ns, %s (%+.3f ns expected)" $round [$inst getName] $lead $what $delta]
    }
    foreach net [$block getNets] {
        if {[string match eco_lead_*_net* [$net getName]]} { $net setSigType CLOCK }
    }
    return $changes
}

# The 14 SRAM leads on the timing in hand, in the order of the macros and
# their clock pins
proc sram_leads {} {
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set neighbours [neighbour_clock_pins $inst]
        if {![llength $neighbours]} continue
        set flops [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $neighbours {get_property $pin arrival_max_rise}]] / [llength $neighbours]}]
        foreach term {A_CLK B_CLK} {
            set iterm [$inst findITerm $term]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lappend leads [expr {$flops - [get_property [get_pins [$inst getName]/$term] arrival_max_rise]}]
        }
    }
    return $leads
}

proc note_leads {label} {
    note "$label, SRAM leads: [join [lmap lead [sram_leads] {format %.3f $lead}] { }]"
}

# The number of SRAM clock pins outside the ECO's lead window
proc leads_outside {} {
    global lead_window
    set count 0
    foreach lead [sram_leads] {
        if {$lead < [lindex $lead_window 0] || $lead > [lindex $lead_window 1]} { incr count }
    }
    return $count
}

proc repair_round {round} {
    global block tech buffered strengthened
    if {$round == 1} {
        note "round 1: registers on upper clock nets given a leaf buffer: [buffer_lone_sinks]"
    }
    note "round $round: clock buffers given the next size: [strengthen_clock_nets]"
    # Leads are set on the timing that follows the clock buffers' new sizes,
    # in the first two rounds only, so that every lead change is read back
    # on a later extraction. In trial eco_lead_sizes the fourth round, after
    # the third had moved every octave lead by about +0.1 ns, gave six
    # branches a stage that no extraction then read.
    if {$round <= 2} { set_sram_leads $round }
    # Setup repair may buffer: in the first run with the fitted RC, the worst
    # endpoints after extraction were driven by single-strength gates through
    # 0.12 pF of routed wire (0.8 ns of slew), which sizing alone left 0.99 ns
    # short.
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal

    # Pins are buffered in the order of their names, which name the buffers:
    # paths of equal slack come in any order.
    set count [llength $buffered]
    set slow_drivers {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0 -corner slow] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.5} continue
            lappend slow_drivers $pin
        }
    }
    foreach pin [sort_pins $slow_drivers] {
        buffer_driver $pin
    }

    # Drivers within a tenth of the transition limit after extraction get the
    # same buffer. repair_design judges a routed net by its estimate, and in
    # run signoff_fifth left a single-strength gate at 1.22 ns on a clock gate
    # enable.
    set slew_limit [expr {0.9 * $tech(max_transition)}]
    set slow_drivers {}
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
        if {[get_property $pin slew_max] > $slew_limit} { lappend slow_drivers $pin }
    }
    foreach pin [sort_pins $slow_drivers] {
        buffer_driver $pin
    }
    set strong [llength $strengthened]
    foreach pin [limit_violators] {
        buffer_driver $pin
    }
    set count [expr {[llength $buffered] - $count}]
    set strong [expr {[llength $strengthened] - $strong}]
    note "round $round: drivers buffered: $count, buffers strengthened: $strong"
    if {$count || $strong} {
        repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_buffering
    }

    repair_hold 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
# A round repairs on the extracted layout, legalizes the new and resized
# cells and reroutes the nets that changed, in one router call. The next round
# reads a new extraction of the result: after one round of run release_1_0,
# the final extraction still held 17 pins over their transition limit, among
# them octave SRAM data pins (0.69 ns against 0.6). Antennas are mended once,
# after the last round, since every antenna round is another router call.
set route_arguments [list \
    -output_drc  $flow_dir/reports/eco_drc.rpt \
    -output_maze $flow_dir/reports/eco_maze.log \
    -droute_end_iter 64 \
    -verbose 1]
# A fourth round is allowed, since in run planned_tree the extraction ahead
# of the third round still held 2 pins over their transition limit.
set rounds 4

read_parasitics [own_extraction $flow_dir/route.odb]
note "parasitics: own extraction of the routed database"
note_time "extraction"

# The rounds reroute without fill, and finish places it again.
remove_fillers

proc reextract {} {
    global flow_dir
    write_db $flow_dir/eco_round.odb
    read_parasitics [own_extraction $flow_dir/eco_round.odb]
    file delete $flow_dir/eco_round.odb
}

# The antenna repair follows the rounds and may break limits again: in run
# release_1_4 the rounds ended clean and the repair's 27 diodes and rerouted
# nets left 7 pins over their transition limit on the next extraction. Where
# it does, the rounds go on from where they stopped, up to the same limit of
# rounds, and the antennas are mended again after them, at most twice in all.
set round 1
set antenna_repairs 0
while {1} {
    for {} {$round <= $rounds} {incr round} {
        set before [violations]
        note "round $round before: $before"
        note_leads "round $round before"
        # A clean extraction ends the rounds, except that the first two rounds
        # run for SRAM leads outside their window alone, the second to take up
        # what rerouting moved a measured resize. Later rounds run for
        # violations only, and set leads on the way, so that lead changes
        # cannot keep the loop going.
        set outside [leads_outside]
        if {[clean $before] && ($round > 2 || !$outside)} break
        if {[clean $before]} {
            note "round $round: clean, but $outside SRAM clock pins outside [join $lead_window { to }] ns"
        }

        set prints_before [net_prints]
        set spaced_nets {}

        # Detailed routing leaves every cell FIRM, which legalization never moves,
        # so a resized cell overlapped its neighbours. Standard cells become
        # PLACED, and the unchanged ones are locked around legalization below.
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
            }
        }
        set masters {}
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }

        global_route -start_incremental
        repair_round $round
        # A pin that the round took onto a new net gets a diode of its own, as
        # in the global route stage (flow/macro_diodes.tcl).
        note "round $round macro diodes added: [place_macro_diodes]"

        set after [violations]
        append_report $report report_check_types -max_slew -max_capacitance -max_fanout -violators
        note "round $round after repair, changed nets estimated: $after"

        # Cells that the repair left alone are locked, so that legalizing moves
        # only new and resized cells.
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        legalize
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        # Where a new cell found no free site beside locked neighbours (three
        # overlaps in the first routed run), the neighbours may move too; their
        # nets are rerouted like the others below.
        if {[catch check_placement]} {
            legalize
            if {[catch {check_placement -verbose} message]} {
                error "legalization left overlaps: $message"
            }
        }

        set touched 0
        set prints_after [net_prints]
        dict for {name pins} $prints_after {
            if {[dict exists $prints_before $name] && [dict get $prints_before $name] eq $pins
                && $name ni $spaced_nets} continue
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr touched
        }
        global_route -end_incremental
        note "round $round nets rerouted: $touched"
        note_time "round $round repair"
        if {!$touched} break

        detailed_route {*}$route_arguments
        global_connect
        check_placement
        note "round $round router violations: [drt::detailed_route_num_drvs]"
        note_time "round $round route"

        # The next round, and the last figures, read a new extraction.
        reextract
        note_time "round $round extraction"
    }

    # Rerouted nets can break the antenna rules again. The diodes' nets are
    # rerouted, and the last figures read their extraction.
    set antennas [check_antennas]
    note "after the rounds, antenna nets: $antennas"
    if {!$antennas} break
    antenna_rounds $route_arguments 2
    global_connect
    check_placement
    note "after the antenna repair: router violations [drt::detailed_route_num_drvs], antenna nets [check_antennas]"
    reextract
    note_time "antenna extraction"
    incr antenna_repairs
    set after_antennas [violations]
    if {[clean $after_antennas] || $antenna_repairs >= 2 || $round > $rounds} break
    note "after the antenna repair: $after_antennas; the rounds go on from round $round"
    # The antenna repair placed fill again, and the rounds legalize without
    # it: with the fill in, run release_1_4's second ECO found no site for a
    # register in its resumed round (DPL-0017).
    remove_fillers
}
set missing [macro_diodes_missing]
note "after the rounds, SRAM pins and SRAM-driven gates without a diode beside them: [llength $missing] [lrange $missing 0 9]"
if {[llength $missing]} {
    write_db $flow_dir/eco_failed.odb
    error "eco: [llength $missing] SRAM pins or SRAM-driven gates have no diode beside them"
}

# A violation left after the rounds stops the flow here, so that sign-off is
# never handed a layout that is known to fail.
set remaining [violations]
note "after the rounds, on the last extraction: $remaining"
note_leads "after the rounds"

# The ECO's clock buffers must not add a clock net across the south octave
# row to the one planned crossing.
set crossing [crossing_clock_nets]
note "after the rounds, clock nets across the south octave row: [llength $crossing] ([join $crossing {, }])"
if {$crossing ne {octave_clock_cross}} {
    write_db $flow_dir/eco_failed.odb
    error "eco: [llength $crossing] clock nets cross the south octave row, one planned"
}
if {![clean $remaining]} {
    # Kept for diagnosis and for the repeat check, under a name that no
    # later stage reads.
    write_db $flow_dir/eco_failed.odb
    error "eco: violations remain on the last extraction ($remaining), so no database is written"
}

save_stage eco
