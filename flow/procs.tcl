# =============================================================================
# procs.tcl : procedures shared by the stages after placement and the checks
# =============================================================================
# Sourced after flow/settings.tcl, whose variables (tech, kit, platform) the
# procedures read as globals.

# Wall time since the stage began, for the run record
set ::stage_start [clock seconds]
proc note_time {step} {
    puts [format "time %-34s %6d s" $step [expr {[clock seconds] - $::stage_start}]]
}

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

# New cells join the fence they stand in, then everything is legalized.
proc legalize {} {
    pull_into_core
    adopt_fenced_cells
    detailed_placement
}

# Runs a repair command with the exclusive fences opened, and then lets the
# new cells join the fence that they stand in. The adopted cells stand at
# their neighbours' centre, so a legalization must follow.
proc with_open_fences {args} {
    set block [ord::get_db_block]
    set exclusive {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            lappend exclusive $region
            $region setRegionType INCLUSIVE
        }
    }
    set failed [catch {uplevel 1 $args} message]
    adopt_fenced_cells
    foreach region $exclusive {
        $region setRegionType EXCLUSIVE
    }
    if {$failed} { error $message }
}

# Diodes go beside the pins that they protect, which in the octave channel is
# inside an exclusive fence that they are not members of.
proc repair_antennas_in_fences {args} {
    with_open_fences repair_antennas sg13g2_antennanp {*}$args
}

# Setup slack of every constrained endpoint, for the stage margins
proc write_endpoint_slacks {file} {
    set handle [open $file w]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack < 1e6} { puts $handle "[get_full_name $pin] [format %.4f $slack]" }
    }
    close $handle
}

# Hold repair with the delay cells alone: the other buffers are barred
# meanwhile, and the delay cells are barred from signal use otherwise.
proc repair_hold {margin args} {
    global tech
    set hold_only {}
    foreach cell [get_lib_cells */sg13g2_buf_*] {
        if {[get_name $cell] ni $tech(hold_cells)} { lappend hold_only [get_name $cell] }
    }
    set hold_only [lsort -unique $hold_only]
    set_dont_use $hold_only
    unset_dont_use $tech(hold_cells)
    set failed [catch {repair_timing -hold -hold_margin $margin {*}$args} message]

    # The bars are restored in this order because hold_only holds the weakest
    # buffer, which the technology set-up bars from signal use as well.
    unset_dont_use $hold_only
    set_dont_use $tech(dont_use)
    if {$failed} { error $message }
}

# Clock pins of the registers that feed a macro's inputs or take its outputs
proc neighbour_clock_pins {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin is_register_clock]} continue
        if {[$iterm isInputSignal]} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set cells {}
    if {[llength $inputs]} { lappend cells {*}[get_fanin -to $inputs -startpoints_only -flat -only_cells] }
    if {[llength $outputs]} { lappend cells {*}[get_fanout -from $outputs -endpoints_only -flat -only_cells] }
    set clocks {}
    foreach cell $cells {
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        lappend clocks {*}[get_pins -of_objects $cell -filter is_register_clock]
    }
    return [sort_pins $clocks]
}

# Pins without repeats, in the order of their full names. An STA handle reads
# as the object's address, which differs from run to run, so handles sorted
# as strings come in another order each time, and every step that acts on
# them one by one (buffers named by count, sums of arrivals) with them.
proc sort_pins {pins} {
    set named {}
    foreach pin $pins { dict set named [get_full_name $pin] $pin }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}


# Extracts the routed database in this session and writes one SPEF a corner.
# The kit's extraction rules are nominal; cut resistances come from the
# technology LEF, since set_layer_rc replaced them in the database, and the
# corners take the capacitance spread of the kit's other rule sets as a scale
# on the nominal file: scales is a dict of corner to factor. Extraction drops
# the router's patches, so the session must not write the database after it.
# Returns the number of nets in the file, and fails where there is none.
proc extract_corners {prefix scales} {
    global kit platform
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
    write_spef ${prefix}nominal.spef

    set handle [open ${prefix}nominal.spef]
    set spef [read $handle]
    close $handle
    set nets [llength [regexp -all -inline -line {^\*D_NET } $spef]]
    if {!$nets} { error "extraction found no routed net" }
    dict for {corner scale} $scales {
        set handle [open ${prefix}$corner.spef w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
        close $handle
    }
    return $nets
}

# Capacitance of the kit's slow, typical and fast rule sets against nominal
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

# Metal2 carries most pin access, so it keeps the most room. The stock 0.65
# and 0.50 left Metal2 a third of its tracks and the router did not converge.
proc set_layer_adjustments {} {
    foreach {layer adjustment} {
        Metal2 0.45
        Metal3 0.35
        Metal4 0.10
        Metal5 0.10
    } {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Setup repair here can string dozens of single-fanout rebuffer cells on a
# path and then fail on it (a chain of 30 buf_2 a few microns apart cost one
# correlator path 3.3 ns). The members of every such chain are taken out
# again, and the caller repairs once more without buffering. Repeaters along
# a long wire are kept: two cells count as chained only when they stand
# within $reach um. Returns the number removed.
proc remove_rebuffer_chains {{reach 25.0}} {
    set block [ord::get_db_block]
    set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set member 0
        foreach {term direction} {A output X input} {
            set net [[$inst findITerm $term] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                set other [$iterm getInst]
                lassign [$inst getLocation] x y
                lassign [$other getLocation] other_x other_y
                if {abs($x - $other_x) + abs($y - $other_y) > $limit} continue
                if {[string match rebuffer* [$other getName]]
                    && (($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal]))} {
                    set member 1
                }
            }
        }
        if {$member} { lappend names [$inst getName] }
    }
    # An empty argument list would strip every buffer, the clock tree too.
    if {[llength $names]} { remove_buffers {*}$names }
    puts "rebuffer chains: [llength $names] cells removed"
    return [llength $names]
}

# Setup repair in two passes: with buffering, then, once the chains are
# out, without.
proc repair_setup {margin args} {
    repair_timing -setup -setup_margin $margin {*}$args
    if {[remove_rebuffer_chains]} {
        repair_timing -setup -setup_margin $margin -skip_buffering {*}$args
    }
}

# Appends what a report command prints to a file. OpenSTA's own redirection
# failed here on report_check_types with violators ("can't read
# flow_diax_slew"), so the output is captured instead.
proc append_report {file args} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $args} message]
    set output [utl::teeStringEnd]
    set handle [open $file a]
    puts -nonewline $handle $output
    close $handle
    if {$failed} { error $message }
}

# Diodes where the routed wires break the antenna rules, and a new detailed
# route, for at most the given number of rounds. The diodes' pins need
# global-route guides: without the incremental global route around the
# repair, the first routed run left 51 nets with diodes unconnected.
proc antenna_rounds {route_arguments limit} {
    global tech
    set block [ord::get_db_block]
    set rounds 0
    while {[check_antennas] > 0 && $rounds < $limit} {
        remove_fillers
        set before {}
        foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
        global_route -start_incremental
        # Diodes that join a fence stand at their neighbours' centre until
        # legalized. Without the legalization after a successful repair, the
        # ECO of run release_1_0 found no pin access on one (DRT-0073).
        if {[catch {repair_antennas_in_fences -iterations 1 -ratio_margin 10} message]} {
            puts "antenna repair: $message"
        }
        if {[catch legalize message]} {
            # Diodes without a legal site are taken out again, and the rounds
            # end with the violations reported.
            foreach inst [$block getInsts] {
                if {![dict exists $before [$inst getName]]} { odb::dbInst_destroy $inst }
            }
            global_route -end_incremental
            puts "antenna repair stopped: $message"
            filler_placement $tech(fill_cells)
            return
        }

        # Every net that gained a diode is routed again from its new guides.
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        global_route -end_incremental
        filler_placement $tech(fill_cells)
        detailed_route {*}$route_arguments
        incr rounds
        note_time "antenna round $rounds"
    }
}

# -----------------------------------------------------------------------------
# Octave rows and clock nets across them
# -----------------------------------------------------------------------------
# The octave SRAMs stand in two rows with the octave channel between them.
# Returns a dict of the south row's bottom and top, the north row's bottom,
# and the gaps between the south row's macros as {left right} in um.
proc octave_rows {} {
    global octave_master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $octave_master} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    if {[llength $boxes] != 6} { error "octave_rows: [llength $boxes] octave SRAMs, 6 expected" }
    set boxes [lsort -real -index 1 $boxes]
    set south [lsort -real -index 0 [lrange $boxes 0 2]]
    set north [lrange $boxes 3 5]
    set gaps {}
    foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
        lappend gaps [list [lindex $left 2] [lindex $right 0]]
    }
    return [dict create \
        south_bottom [tcl::mathfunc::min {*}[lmap box $south {lindex $box 1}]] \
        south_top    [tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]] \
        north_bottom [tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]] \
        gaps $gaps]
}

# The side of the south octave row that a point in um lies on: main below
# its middle, channel above. Only SRAM pins lie inside the row, and the south
# row's pins face the channel.
proc octave_side {rows y} {
    if {$y < ([dict get $rows south_bottom] + [dict get $rows south_top]) / 2.0} { return main }
    return channel
}

# Clock nets with pins on both sides of the south octave row, by name
proc crossing_clock_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [octave_rows]
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sides {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
            dict set sides [octave_side $rows [expr {$y / double($dbu)}]] 1
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            dict set sides [octave_side $rows [expr {[$box yMin] / double($dbu)}]] 1
        }
        if {[dict exists $sides main] && [dict exists $sides channel]} { lappend crossing [$net getName] }
    }
    return [lsort $crossing]
}

# -----------------------------------------------------------------------------
# Clock figures at a stage
# -----------------------------------------------------------------------------
# The figures of the own clock checks on the parasitics that the session
# holds, at the slow corner: the latest clk_core sink, the worst slew at a
# clock net pin, and the lead of every SRAM clock pin over its registers.
proc clock_figures {} {
    global tech
    set block [ord::get_db_block]
    set latest {0.0 ""}
    foreach pin [get_pins -hierarchical * -filter is_register_clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $tech(clock_gates)} continue
        if {[get_name [get_property $pin clocks]] ne "clk_core"} continue
        set at [get_property $pin arrival_max_rise]
        if {$at > [lindex $latest 0]} { set latest [list $at [get_full_name $pin]] }
    }
    set slew {0.0 ""}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set value [get_property $pin slew_max]
            if {$value > [lindex $slew 0]} { set slew [list $value [get_full_name $pin]] }
        }
    }
    set leads {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set neighbours [neighbour_clock_pins $inst]
        set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $neighbours {get_property $pin arrival_max_rise}]] / max(1, [llength $neighbours])}]
        foreach term {A_CLK B_CLK} {
            set iterm [$inst findITerm $term]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict set leads [$inst getName]/$term [expr {$mean - [get_property [get_pins [$inst getName]/$term] arrival_max_rise]}]
        }
    }
    return [dict create latest $latest slew $slew leads $leads]
}

# Prints the clock figures against a stage's targets (flow/clock_targets.tcl)
# and returns the misses.
proc judge_clock {stage file} {
    global clock_target
    lassign $clock_target($stage) latest_limit slew_limit
    set figures [clock_figures]
    set misses {}
    set lines {}
    lassign [dict get $figures latest] at pin
    lappend lines [format "latest clk_core sink   %7.3f ns  target %.2f  %s" $at $latest_limit $pin]
    if {$at > $latest_limit} { lappend misses "latest sink $at ns" }
    lassign [dict get $figures slew] value pin
    lappend lines [format "worst clock slew       %7.3f ns  target %.2f  %s" $value $slew_limit $pin]
    if {$value > $slew_limit} { lappend misses "clock slew $value ns at $pin" }
    dict for {pin lead} [dict get $figures leads] {
        lassign [lead_aim $stage [[ord::get_db_block] findInst [string range $pin 0 [string last / $pin]-1]]] aim half
        set lead_low [expr {$aim - $half}]
        set lead_high [expr {$aim + $half}]
        set mark [expr {$lead < $lead_low || $lead > $lead_high ? "miss" : ""}]
        lappend lines [format "SRAM lead              %7.3f ns  target %.2f to %.2f  %s %s" $lead $lead_low $lead_high $pin $mark]
        if {$mark ne ""} { lappend misses "lead $lead ns at $pin" }
    }
    if {[dict size [dict get $figures leads]] != 14} { lappend misses "[dict size [dict get $figures leads]] SRAM clock pins, 14 expected" }
    set crossing [crossing_clock_nets]
    lappend lines "clock nets across the south octave row: [llength $crossing] ([join $crossing {, }])"
    if {$crossing ne {octave_clock_cross}} { lappend misses "[llength $crossing] clock nets cross the south octave row" }
    set handle [open $file w]
    puts $handle "Clock figures after $stage at the slow corner"
    foreach line $lines { puts $handle $line; puts $line }
    puts $handle "misses: [llength $misses]"
    close $handle
    return $misses
}

# Clock gates whose clock comes through another clock gate, as "gate behind
# other", sorted. The clock tree may add buffers but never change this list.
proc gates_behind_gates {} {
    global tech
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $tech(clock_gates)} continue
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            if {[[$source getMaster] getName] in $tech(clock_gates)} {
                lappend found "[$inst getName] behind [$source getName]"
                break
            }
            set input [$source findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    return [lsort $found]
}

# Global-route length of octave_clock_cross from a wire length report, held
# to 1.5 times the span of its pins. Appends its line to a report and returns
# the miss, or an empty string.
proc judge_crossing_route {lengths report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set header {}
    set routed ""
    set handle [open $lengths]
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $header]} { set header $words; continue }
        if {[lindex $words [lsearch -exact $header net]] ne "octave_clock_cross"} continue
        set routed 0.0
        foreach column $header word $words {
            if {[regexp {^Metal\d_wl$} $column]} { set routed [expr {$routed + $word}] }
        }
    }
    close $handle
    if {$routed eq ""} { error "octave_clock_cross is not in $lengths" }
    set xs {}
    set ys {}
    foreach iterm [[$block findNet octave_clock_cross] getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set line [format "crossing net routed      %7.1f um for a span of %.1f um (at most 1.5 times)" $routed $span]
    set handle [open $report a]
    puts $handle $line
    close $handle
    puts $line
    if {$routed > 1.5 * $span} { return [format "octave_clock_cross routed %.1f um for a %.1f um span" $routed $span] }
    return ""
}

