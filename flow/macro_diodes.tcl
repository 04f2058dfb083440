# =============================================================================
# macro_diodes.tcl : an antenna diode beside every SRAM input and every gate
#                    that an SRAM output drives
# =============================================================================
# Sourced by the tree, global route and ECO stages, after flow/procs.tcl.
#
# The antenna rule of the technology LEF sums each layer's metal over the gate
# area that the metal joins, and a driver or diode protects a gate only once
# the metal that joins it is drawn. OpenROAD's check counts the SRAMs' own
# pin wiring from their LEF, but the layout's SRAM input gates are small
# (0.2 um2 behind an address pin) and their own wire takes up to 41% of the
# limit, so a top-level Metal2 wire that reaches the driver only through a
# higher metal breaks the rule while check_antennas passes. A read-data net
# is the same from the other side: the SRAM's driver joins it inside the
# macro, and a gate that it feeds can see its Metal2 alone. Such faults move
# from net to net with every new route, so each of these pins gets a diode
# of its own, beside it, before global routing; the router then joins the
# diode on the pin's own layer.

set macro_diode_master sg13g2_antennanp
# A diode counts as standing beside a target within this distance (um) of
# the target's spot. The spot of an SRAM pin is 16 um out, beyond the halo.
# Where SRAM pins crowd, legalization moves diodes far: on run release_1_4's
# placed database 20 of 2,760 ended over 40 um from their spots, and after
# the global-route repairs, which split tie nets for fanout and so took SRAM
# pins away from their diodes, 21 of 79 new ones ended over 60 um away (the
# farthest moved 69 um).
set macro_diode_reach  100.0

# The spot for an SRAM input pin's diode, as {x y} in database units: 16 um
# out from the macro's edge, beyond the halo, on the pin's side.
proc macro_pin_spot {iterm} {
    global macro_diode_master
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set beyond [expr {round(16.0 * $dbu)}]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "macro diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape" }
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - $beyond - [[[ord::get_db] findMaster $macro_diode_master] getHeight]}]
    } else {
        set y [expr {[$box yMax] + $beyond}]
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

# The SRAM clock pins' diodes, placed by the tree stage before it hangs the
# pins on their branches, so that the branch that it settles each lead on
# carries the diode's load and wire. Takes a dict of macro instance to clock
# pin names and returns a dict of "instance/pin" to the diode, standing at
# its spot unlegalized and not yet connected: the tree stage connects each
# diode with its pin.
proc place_clock_pin_diodes {clock_pins} {
    global macro_diode_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $macro_diode_master]
    if {$master eq "NULL"} { error "macro diodes: no master $macro_diode_master" }
    set diodes {}
    set index 0
    dict for {inst terms} $clock_pins {
        foreach term $terms {
            lassign [macro_pin_spot [$inst findITerm $term]] x y
            set diode [odb::dbInst_create $block $master macro_clock_diode_$index]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            dict set diodes [$inst getName]/$term $diode
            incr index
        }
    }
    return $diodes
}

# Pins that need a diode: every connected signal or clock input of an SRAM,
# and every input that an SRAM output drives, as {iterm x y} in database
# units, where x y is the spot for its diode before legalization. An SRAM
# pin's spot is outside the halo on the pin's side, a gate's is its cell.
proc macro_diode_targets {} {
    global macro_diode_master
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
    }
    set targets {}
    foreach name [lsort [dict keys $macros]] {
        set inst [dict get $macros $name]
        set terms {}
        foreach iterm [$inst getITerms] { dict set terms [[$iterm getMTerm] getName] $iterm }
        foreach term [lsort [dict keys $terms]] {
            set iterm [dict get $terms $term]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                lappend targets [list $iterm {*}[macro_pin_spot $iterm]]
            } elseif {[$iterm isOutputSignal]} {
                set loads {}
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {$cell eq $inst || ![$load isInputSignal]} continue
                    if {[[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq $macro_diode_master} continue
                    dict set loads "[$cell getName]/[[$load getMTerm] getName]" $load
                }
                foreach key [lsort [dict keys $loads]] {
                    set load [dict get $loads $key]
                    lassign [[$load getInst] getLocation] x y
                    lappend targets [list $load $x $y]
                }
            }
        }
    }
    return $targets
}

# Targets without a diode of their own. Each diode on a target's net within
# reach of the target's spot is a candidate, and targets and diodes are
# paired by a maximum matching (augmenting paths, nearest candidates tried
# first), so that a diode serves one target only and the targets of one net
# (a tie or buffer net feeds up to eight SRAM pins) share its diodes in full.
# Nearest-first pairing alone left one of 2,760 targets unpaired there.
proc macro_diodes_unmatched {targets} {
    global macro_diode_master macro_diode_reach
    set reach [expr {$macro_diode_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set ::macro_diode_candidates {}
    set index 0
    foreach target $targets {
        lassign $target iterm x y
        set pairs {}
        foreach other [[$iterm getNet] getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] getName] ne $macro_diode_master} continue
            lassign [$cell getLocation] cell_x cell_y
            set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
            if {$distance <= $reach} { lappend pairs [list $distance [$cell getName]] }
        }
        dict set ::macro_diode_candidates $index [lmap pair [lsort -real -index 0 [lsort -index 1 $pairs]] {lindex $pair 1}]
        incr index
    }
    set ::macro_diode_owner {}
    set unmatched {}
    set index 0
    foreach target $targets {
        set ::macro_diode_seen {}
        if {![macro_diode_augment $index]} { lappend unmatched $target }
        incr index
    }
    return $unmatched
}

# One augmenting-path step of the matching: pairs the target with a free
# candidate, or with one whose owner can move to another.
proc macro_diode_augment {index} {
    foreach name [dict get $::macro_diode_candidates $index] {
        if {[dict exists $::macro_diode_seen $name]} continue
        dict set ::macro_diode_seen $name 1
        if {![dict exists $::macro_diode_owner $name] || [macro_diode_augment [dict get $::macro_diode_owner $name]]} {
            dict set ::macro_diode_owner $name $index
            return 1
        }
    }
    return 0
}

# Adds the diodes that are missing and returns how many it added, so that a
# call after a repair adds diodes only where a pin moved to a new net or lost
# its diode. The new cells stand at their spots unlegalized, and their
# supplies are not yet connected: the caller legalizes and connects.
proc place_macro_diodes {} {
    global macro_diode_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $macro_diode_master]
    if {$master eq "NULL"} { error "macro diodes: no master $macro_diode_master" }
    set added 0
    set index 0
    foreach target [macro_diodes_unmatched [macro_diode_targets]] {
        lassign $target iterm x y
        while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr added
    }
    return $added
}

# Targets without a diode of their own within reach, as "instance/pin"
# names; empty when every target has one.
proc macro_diodes_missing {} {
    return [lmap target [macro_diodes_unmatched [macro_diode_targets]] {
        set iterm [lindex $target 0]
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}
