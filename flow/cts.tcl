# =============================================================================
# cts.tcl : clock trees, SRAM clock lead and post-tree repair
# =============================================================================

source flow/settings.tcl
source flow/procs.tcl
set_thread_count 8
load_stage $flow_dir/detail_place.odb
read_constraints {constraints/func.sdc constraints/flow.sdc}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder gives macros a balanced branch of their own. Their clock
# pins are hung on an earlier level once the tree stands, so they lead their flops.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term {A_CLK B_CLK} {
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend sram_clock_pins $inst $term
        $iterm disconnect
    }
}
puts "SRAM clock pins off the tree: [llength [concat {*}[dict values $sram_clock_pins]]]"

# Each SRAM clock pin's antenna diode (flow/macro_diodes.tcl) stands beside
# it from here on and joins whatever branch the pin is hung on, so that the
# leads settled below carry the diodes' load and wire. Placed only at global
# route, in run release_1_4, they shortened the leads by 0.001 to 0.015 ns on
# the placement estimate, which the search had not seen.
source flow/macro_diodes.tcl
set clock_pin_diodes [place_clock_pin_diodes $sram_clock_pins]
puts "SRAM clock pin diodes placed: [dict size $clock_pin_diodes]"
set gating_before [gates_behind_gates]

# -----------------------------------------------------------------------------
# Octave channel crossing
# -----------------------------------------------------------------------------
# The SRAMs block Metal1 to Metal4, so a clock net that the tree builder draws
# across the south octave row is routed through a 40 um gap or round the row,
# two to four times its span. The channel's sinks therefore get a tree of
# their own, fed by one planned crossing: a strong buffer below the gap
# nearest their centre and a repeater above it, both outside the halos.
set rows  [octave_rows]
set halo  15.0
set clock_net [[$block findBTerm clk_core] getNet]
set channel_sinks {}
set sum_x 0.0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getGroup] eq "NULL"} continue
    lappend channel_sinks $iterm
    set sum_x [expr {$sum_x + [lindex [$iterm getAvgXY] 1] / double($dbu)}]
}
if {![llength $channel_sinks]} { error "no clk_core sink in the octave fence" }
set centre_x [expr {$sum_x / [llength $channel_sinks]}]
set gap [lindex [lsort -real -index 0 [lmap gap [dict get $rows gaps] {
    list [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2.0 - $centre_x)}] $gap
}]] 0 1]
set gap_x [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]

set entry_y  [expr {[dict get $rows south_bottom] - $halo - 6.0}]
set repeat_y [expr {[dict get $rows south_top] + $halo + 6.0}]
place_inst -name octave_clock_entry  -cell sg13g2_buf_16 -location [list $gap_x $entry_y]  -status PLACED
place_inst -name octave_clock_repeat -cell sg13g2_buf_16 -location [list $gap_x $repeat_y] -status PLACED
set entry  [$block findInst octave_clock_entry]
set repeat [$block findInst octave_clock_repeat]
legalize
foreach inst [list $entry $repeat] { $inst setPlacementStatus FIRM }
set crossing [odb::dbNet_create $block octave_clock_cross]
set channel_net [odb::dbNet_create $block octave_clock]
foreach net [list $crossing $channel_net] { $net setSigType CLOCK }
[$entry findITerm X] connect $crossing
[$repeat findITerm A] connect $crossing
[$repeat findITerm X] connect $channel_net
foreach iterm $channel_sinks {
    $iterm disconnect
    $iterm connect $channel_net
}
puts [format "octave crossing: gap %.1f to %.1f um, %d channel sinks centred at x = %.1f um" \
    {*}$gap [llength $channel_sinks] $centre_x]

# While the trees are built, the entry buffer is left open and the channel
# tree has a clock of its own at the repeater. Hung on clk_core, the entry
# was taken for a sink of the main tree, and the tree builder delayed every
# main branch to the channel tree's latency (a median of 3.9 ns).
create_clock -name octave_channel -period [get_property [get_clocks clk_core] period] [get_pins octave_clock_repeat/X]

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# The kit's Liberty limits every fanout to 8, clock nets included, so leaf
# clusters hold 8 sinks and a weak leaf buffer keeps the leaf slew near 0.2 ns.
# The tree builder takes the clock gates as macros; clustering them in fours
# halves the delay buffers that balance gated against free branches. Buffers
# stand up to 300 um apart, since a stage costs far more than the wire.
clock_tree_synthesis \
    -root_buf                      sg13g2_buf_16 \
    -tree_buf                      sg13g2_buf_8 \
    -buf_list                      $tech(clock_buffers) \
    -sink_clustering_enable \
    -sink_clustering_size          8 \
    -sink_clustering_max_diameter  60 \
    -sink_clustering_buffer        sg13g2_buf_4 \
    -macro_clustering_size         4 \
    -macro_clustering_max_diameter 200 \
    -distance_between_buffers      300 \
    -delay_buffer_derate           0 \
    -dont_use_dummy_load
note_time "tree"

delete_clock [get_clocks octave_channel]
[$entry findITerm A] connect $clock_net

# The tree builder delays every branch of a tree to its latest. In the
# channel that latest was the host gate's 192 registers, and 29 delay buffers
# put the channel's median 0.78 ns behind the main tree's. They are taken out,
# and the late gated branches are fed from an earlier level further down.
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_*_octave_channel [$inst getName]]} { lappend delay_buffers [$inst getName] }
}
# An empty argument list would strip every buffer, the clock tree too.
if {[llength $delay_buffers]} { remove_buffers {*}$delay_buffers }
puts "delay buffers taken out of the channel tree: [llength $delay_buffers]"

# New clock and repair buffers join the octave fence where they stand in it,
# before every legalization.
legalize

# The tree's root sits amid its sinks, so the port's driver would charge the
# whole wire from the pin. A strong buffer beside each clock pin takes it over.
set die [$block getDieArea]
foreach port {clk_core clk_reg} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set inward 8.0
    set side [lindex [lsort -real -index 0 [list \
        [list [expr {$y - [$die yMin] / $dbu}] 0 $inward] \
        [list [expr {[$die yMax] / $dbu - $y}] 0 -$inward] \
        [list [expr {$x - [$die xMin] / $dbu}] $inward 0] \
        [list [expr {[$die xMax] / $dbu - $x}] -$inward 0]]] 0]
    insert_buffer -net $port -buffer_cell sg13g2_buf_16 -buffer_name ${port}_root \
        -location [list [expr {$x + [lindex $side 1]}] [expr {$y + [lindex $side 2]}]]
}
legalize

# -----------------------------------------------------------------------------
# Fanout and span of clock nets
# -----------------------------------------------------------------------------
# Where a small tree's root drives more than 8 clusters, or a leaf net strings
# its registers along a channel, the loads are split by halving the group
# across its longer side until every part holds 8 or fewer within the span
# limit, and each part gets a buffer at its centre.
set span_limit 400.0

proc span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc halve {iterms limit} {
    set points [lmap iterm $iterms {lassign [$iterm getAvgXY] ok x y; list $x $y $iterm}]
    lassign [span $points] width height
    if {[llength $iterms] <= 8 && ($width + $height <= $limit || [llength $iterms] == 1)} {
        return [list $iterms]
    }
    set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [halve [lrange $sorted $half end] $limit]]
}

# A clock buffer at the centre of a group of pins, fed from a net, driving
# a new clock net of its own name; the pins move to it where asked.
proc centre_buffer {iterms name master source {move 1}} {
    global dbu
    set block [ord::get_db_block]
    set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / $dbu}]
    place_inst -name $name -cell $master -location [list $x $y] -status PLACED
    set buffer [$block findInst $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    if {$move} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
    }
    return $buffer
}

set split 0
set pending {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend pending $net }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        if {[[[$iterm getInst] getMaster] getName] in [concat $tech(clock_buffers) $tech(clock_gates)]} { set leaf 0 }
    }
    # Only nets into registers are held to the span: trunk nets and those into
    # clock gates span the die by design.
    set limit [expr {$leaf ? $span_limit * $dbu : 1e12}]
    set groups [halve $loads $limit]
    if {[llength $groups] == 1} continue

    # A leaf net whose buffer's own input net has room is split by cloning
    # the buffer for every part but the first, so the registers gain no stage;
    # an added stage made its registers the tree's latest (0.19 ns late).
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$leaf && $driver ne "NULL" && [[$driver getMaster] getName] in $tech(clock_buffers)} {
        set feed [[$driver findITerm A] getNet]
        set feed_loads 0
        foreach iterm [$feed getITerms] {
            if {[$iterm isInputSignal]} { incr feed_loads }
        }
        if {$feed_loads + [llength $groups] - 1 <= 8} {
            foreach group [lrange $groups 1 end] {
                centre_buffer $group clock_clone_$split [[$driver getMaster] getName] $feed
                incr split
            }
            continue
        }
    }

    foreach group $groups {
        centre_buffer $group clock_split_$split sg13g2_buf_8 $net
        incr split
    }
    lappend pending $net
}
puts "clock nets split: $split buffers or clones"
legalize

set ::clock_tree_built 1
read_constraints {constraints/func.sdc constraints/flow.sdc}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock gates drive buffers
# -----------------------------------------------------------------------------
set clock_cells [concat $tech(clock_buffers) $tech(clock_inverters)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(clock_gates)} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set direct {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $clock_cells} {
            lappend direct $iterm
        }
    }
    if {![llength $direct]} continue
    if {[llength [$net getITerms]] > 9} {
        error "clock gate [$inst getName] drives [llength $direct] sinks directly"
    }
    lassign [$inst getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------
# Every SRAM clock pin leads the mean clock of the flops on its data, address
# and mask pins by 0.7 to 0.8 ns at the slow corner. Each macro gets one buffer
# beside its clock pins, fed from the tree level whose arrival fits best. The
# placement estimate reads the lead off by an amount that depends on the
# macro's kind, so each macro aims at 0.75 ns plus that offset and settles
# within the stage's half window of it (lead_aim, flow/clock_targets.tcl).
source flow/clock_targets.tcl

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Buffers reached from the clock port through buffers alone, so no gated branch
proc trunk_buffers {port} {
    global tech
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $tech(clock_buffers)} continue
            lappend found $inst
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    return $found
}

proc clock_pin_location {inst terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [[$inst findITerm $term] getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    return [list [mean $xs] [mean $ys]]
}

# A spot beside the clock pins, outside the macro's halo, on the pin side
proc beside_pins {inst terms} {
    global dbu
    lassign [clock_pin_location $inst $terms] x y
    set box [$inst getBBox]
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - 25 * $dbu}]
    } else {
        set y [expr {[$box yMax] + 25 * $dbu}]
    }
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# A branch is one buffer beside the macro's clock pins, fed straight from the
# tap where the tap's buffer stands near, and otherwise through a feed buffer
# beside the tap's buffer, so that the tap net gains no long wire. A long feed
# gets a repeater halfway: unrepeated feeds of 1250 and 1360 um reached 0.52
# and 0.55 ns of slew at the slow corner in the first routed run, and a
# repeater fed by sg13g2_buf_8 still saw 0.519 ns in run signoff_fifth.
proc hang_macro {inst terms tap feed_master feed_location repeat_location master location name {trim_master ""}} {
    set block [ord::get_db_block]
    set source $tap
    if {$feed_master ne ""} {
        place_inst -name ${name}_feed -cell $feed_master -location $feed_location -status PLACED
        set feed [$block findInst ${name}_feed]
        set source [odb::dbNet_create $block ${name}_feed_net]
        $source setSigType CLOCK
        [$feed findITerm A] connect $tap
        [$feed findITerm X] connect $source
    }
    if {[llength $repeat_location]} {
        place_inst -name ${name}_repeat -cell sg13g2_buf_16 -location $repeat_location -status PLACED
        set repeater [$block findInst ${name}_repeat]
        [$repeater findITerm A] connect $source
        set source [odb::dbNet_create $block ${name}_repeat_net]
        $source setSigType CLOCK
        [$repeater findITerm X] connect $source
    }
    if {$trim_master ne ""} {
        lassign $location x y
        place_inst -name ${name}_trim -cell $trim_master -location [list [expr {$x - 6.0}] $y] -status PLACED
        set trim [$block findInst ${name}_trim]
        [$trim findITerm A] connect $source
        set source [odb::dbNet_create $block ${name}_trim_net]
        $source setSigType CLOCK
        [$trim findITerm X] connect $source
    }
    place_inst -name $name -cell $master -location $location -status PLACED
    set buffer [$block findInst $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach term $terms {
        [$inst findITerm $term] connect $net
        [[dict get $::clock_pin_diodes [$inst getName]/$term] findITerm A] connect $net
    }
}

proc unhang_macro {name} {
    set block [ord::get_db_block]
    foreach inst_name [list $name ${name}_trim ${name}_feed ${name}_repeat] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
    }
}

proc pin_arrival {inst terms} {
    return [mean [lmap term $terms {arrival [get_pins [$inst getName]/$term]}]]
}

# Each round hangs every macro not yet settled on the untried branch whose
# predicted arrival comes nearest its target, and one timing update then
# measures them all. The prediction is the tap's arrival, buffer delays and a
# wire delay, corrected by what the macro's last trial missed. The wire
# delay is that of a buffered branch: with 0.4 ps/um, octave SRAM 3's branch
# from the crossing over 1,088 um was predicted at 1.775 ns and measured at
# 1.441 ns, so the search never tried that tap for octave SRAM 0, which
# then led by 0.567 ns from a later tap.
set buffer_delay {sg13g2_buf_4 0.20 sg13g2_buf_8 0.17 sg13g2_buf_16 0.16}
set wire_delay 0.00015
# A trim buffer beside the macro's buffer adds one light stage to a branch. The
# tree's levels near a macro can leave a gap: after the tree of run
# release_1_0, the taps within 550 um of capture SRAM 0 were an early delay
# net, whose branch gave a lead of 0.857 ns, and levels arriving at 1.35 ns or
# later, which with a feed, a buffer and the wire leave under 0.4 ns; the
# search found nothing in 0.7 to 0.8 ns.
set trim_masters {sg13g2_buf_4 sg13g2_buf_8}
set trim_delay {sg13g2_buf_4 0.12 sg13g2_buf_8 0.10}
set stub_limit 100.0
set repeat_limit 800.0
set strong_feed_limit 400.0

# -----------------------------------------------------------------------------
# Gated branches in the channel
# -----------------------------------------------------------------------------
# Register clock pins below a net, through clock buffers and inverters
proc sinks_below {net} {
    global tech
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in [concat $tech(clock_buffers) $tech(clock_inverters)]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {$master ni $tech(clock_gates) && ![[$inst getMaster] isBlock]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}

proc latest {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]]
}

# Channel clock nets that a gate may be fed from: reached from the given
# nets through clock buffers alone, so that no gate ends up behind another,
# as {net arrival x y loads}. In the first run of this step the feeds were
# taken from every clock buffer in the channel, and 12 term counter gates
# were hung behind the host gate.
proc channel_feeds {roots} {
    global tech
    set feeds {}
    set nets $roots
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[$master getName] in $tech(clock_buffers)} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {[$master getName] ni $tech(clock_gates) && ![$master isBlock]} {
                set leaf 1
            }
        }
        # Leaf nets are held to a short span, so no gate is hung on them.
        if {$leaf} continue
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        lappend feeds [list [$net getName] [arrival [get_pins [$driver getName]/X]] $x $y $loads]
    }
    return $feeds
}

# Excess of a gate's latest register over the channel's ungated registers
proc gate_excess {gate} {
    global ungated_latest
    return [expr {[latest [sinks_below [[$gate findITerm GCLK] getNet]]] - $ungated_latest}]
}

# A gated branch that ends later than the channel's ungated registers is fed
# from the net that brings its latest register nearest to theirs, within
# 600 um of the gate, and only where that net comes earlier than its own.
proc feed_gates_earlier {roots label} {
    global channel_gates gate_reach wire_delay dbu block ungated_latest
    for {set pass 0} {$pass < 2} {incr pass} {
        set moved 0
        set feeds [channel_feeds $roots]
        set added {}
        foreach gate $channel_gates {
            set excess [gate_excess $gate]
            if {$excess < 0.05} continue
            set clock_pin [$gate findITerm CLK]
            set now [arrival [get_pins [$gate getName]/CLK]]
            set target [expr {$now - $excess}]
            lassign [$gate getLocation] gate_x gate_y
            set choice {}
            foreach feed $feeds {
                lassign $feed net_name at x y loads
                set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
                if {$distance > $gate_reach || $net_name eq [[$clock_pin getNet] getName]} continue
                if {$loads + ([dict exists $added $net_name] ? [dict get $added $net_name] : 0) >= 8} continue
                set guess [expr {$at + $wire_delay * $distance}]
                if {$guess > $now - 0.02} continue
                # A feed that would leave the gate further from its target,
                # now too early, is no better than its own net.
                set miss [expr {abs($guess - $target)}]
                if {$miss > $excess - 0.02} continue
                if {![llength $choice] || $miss < [lindex $choice 0]} { set choice [list $miss $net_name] }
            }
            if {![llength $choice]} continue
            $clock_pin disconnect
            $clock_pin connect [$block findNet [lindex $choice 1]]
            dict incr added [lindex $choice 1]
            incr moved
        }
        estimate_parasitics -placement
        puts [format "channel gates fed earlier from %s, pass %d: %d (ungated registers end at %.3f ns)" \
            $label $pass $moved $ungated_latest]
        if {!$moved} break
    }
}

set gate_reach 600.0
set ungated_latest [latest [sinks_below $channel_net]]
set channel_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $tech(clock_gates) && [$inst getGroup] ne "NULL"} { lappend channel_gates $inst }
}
feed_gates_earlier [list $channel_net] "the channel tree"

# Gates that no channel net can bring early enough get a trunk of their own:
# a sg13g2_buf_16 beside the repeater, fed from the crossing one stage ahead
# of the channel tree, and a sg13g2_buf_8 at the centre of each group of up
# to 8 such gates. With the channel tree alone, eight term counter gates and
# the plan gate stayed 0.20 to 0.40 ns behind the ungated registers, and the
# latest of them set the channel's latest register at 2.629 ns.
set late_clock_pins {}
foreach gate $channel_gates {
    if {[gate_excess $gate] >= 0.05} { lappend late_clock_pins [$gate findITerm CLK] }
}
set trunk_feeds {}
if {[llength $late_clock_pins]} {
    lassign [$repeat getLocation] x y
    place_inst -name octave_gate_trunk -cell sg13g2_buf_16 \
        -location [list [expr {$x / double($dbu) + 12.0}] [expr {$y / double($dbu)}]] -status PLACED
    set trunk [$block findInst octave_gate_trunk]
    set trunk_net [odb::dbNet_create $block octave_gate_trunk_net]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $crossing
    [$trunk findITerm X] connect $trunk_net
    set index 0
    foreach group [halve $late_clock_pins [expr {$gate_reach * $dbu}]] {
        lappend trunk_feeds [centre_buffer $group octave_gate_feed_$index sg13g2_buf_8 $trunk_net 0]
        incr index
    }
    legalize
    estimate_parasitics -placement
    feed_gates_earlier [list $channel_net $trunk_net] "the gate trunk"

    # Feeds that no gate took are taken out again.
    foreach feed $trunk_feeds {
        set net [[$feed findITerm X] getNet]
        if {[input_loads $net]} continue
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $net
    }
    if {![input_loads $trunk_net]} {
        odb::dbInst_destroy $trunk
        odb::dbNet_destroy $trunk_net
    }
    estimate_parasitics -placement
}
# Channel buffers that lost every load to the moves are taken out, from the
# leaves up.
set emptied 0
while 1 {
    set empty {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $tech(clock_buffers)} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [input_loads $net]} continue
        lappend empty $inst
    }
    if {![llength $empty]} break
    foreach inst $empty {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr emptied
    }
}
estimate_parasitics -placement
puts "clock buffers left without loads and taken out: $emptied"
foreach gate $channel_gates {
    puts [format "  %-44s latest register %.3f ns" [$gate getName] [latest [sinks_below [[$gate findITerm GCLK] getNet]]]]
}

# -----------------------------------------------------------------------------
# Channel tree against the main tree
# -----------------------------------------------------------------------------
# The two trees are brought to one median register arrival. Where the channel
# is the earlier, the crossing is fed from a later main level below the row
# within reach of the entry buffer. Where it is the later, sg13g2_buf_16
# stages beside the root buffer delay the main tree, while its latest
# register stays ahead of the channel's.
proc register_arrivals {} {
    global tech
    set arrivals {main {} channel {}}
    foreach pin [get_pins -hierarchical * -filter is_register_clock] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $tech(clock_gates) || [get_property $cell is_memory]} continue
        if {[get_name [get_property $pin clocks]] ne "clk_core"} continue
        set inst [sta::sta_to_db_inst $cell]
        dict lappend arrivals [expr {[$inst getGroup] eq "NULL" ? "main" : "channel"}] [arrival $pin]
    }
    return [dict map {side times} $arrivals {
        set times [lsort -real $times]
        list [lindex $times [expr {[llength $times] / 2}]] [lindex $times end]
    }]
}

proc report_trees {label} {
    set figures [register_arrivals]
    puts [format "%s: main median %.3f, latest %.3f; channel median %.3f, latest %.3f ns" $label \
        {*}[dict get $figures main] {*}[dict get $figures channel]]
    return $figures
}

set entry_reach 600.0
set entry_pin [$entry findITerm A]
set figures [report_trees "trees with the crossing fed from [[$entry_pin getNet] getName]"]
set skew [expr {[lindex [dict get $figures channel] 0] - [lindex [dict get $figures main] 0]}]

if {$skew < -0.03} {
    lassign [$entry getLocation] entry_x entry_y
    set candidates {}
    foreach buffer [trunk_buffers clk_core] {
        set net [[$buffer findITerm X] getNet]
        if {$buffer eq $entry || $net eq [$entry_pin getNet]} continue
        lassign [$buffer getLocation] x y
        if {[octave_side $rows [expr {$y / double($dbu)}]] ne "main"} continue
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        set distance [expr {(abs($x - $entry_x) + abs($y - $entry_y)) / double($dbu)}]
        if {$loads >= 8 || $distance > $entry_reach} continue
        lappend candidates [list [$net getName] [expr {[arrival [get_pins [$buffer getName]/X]] + $wire_delay * $distance}]]
    }
    set best [list [expr {abs($skew)}] [[$entry_pin getNet] getName]]
    set tried {}
    for {set trial 0} {$trial < 4 && [lindex $best 0] > 0.03} {incr trial} {
        set target [expr {[arrival [get_pins octave_clock_entry/A]] - $skew}]
        set choice {}
        foreach candidate $candidates {
            lassign $candidate net_name at
            if {$net_name in $tried} continue
            if {![llength $choice] || abs($at - $target) < abs([lindex $choice 1] - $target)} { set choice $candidate }
        }
        if {![llength $choice]} break
        lappend tried [lindex $choice 0]
        $entry_pin disconnect
        $entry_pin connect [$block findNet [lindex $choice 0]]
        estimate_parasitics -placement
        set figures [report_trees "trees with the crossing fed from [lindex $choice 0]"]
        set skew [expr {[lindex [dict get $figures channel] 0] - [lindex [dict get $figures main] 0]}]
        if {abs($skew) < [lindex $best 0]} { set best [list [expr {abs($skew)}] [lindex $choice 0]] }
    }
    $entry_pin disconnect
    $entry_pin connect [$block findNet [lindex $best 1]]
    estimate_parasitics -placement
} elseif {$skew > 0.03} {
    set root_inst [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
    lassign [$root_inst getLocation] root_x root_y
    set stage 0
    while {$stage < 3} {
        set main_loads {}
        foreach iterm [[[$root_inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $entry} {
                lappend main_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set name clk_core_main_delay_$stage
        insert_buffer -load_pins $main_loads -buffer_cell sg13g2_buf_16 -buffer_name $name -net_name ${name}_net \
            -location [list [expr {$root_x / double($dbu) + 6.0 * ($stage + 1)}] [expr {$root_y / double($dbu)}]]
        estimate_parasitics -placement
        set before $figures
        set figures [report_trees "trees with [expr {$stage + 1}] delay stages ahead of the main tree"]
        set new_skew [expr {[lindex [dict get $figures channel] 0] - [lindex [dict get $figures main] 0]}]
        if {abs($new_skew) >= abs($skew) || [lindex [dict get $figures main] 1] > [lindex [dict get $figures channel] 1]} {
            # insert_buffer appends a number to the name that it is given.
            set inserted {}
            foreach inst [$block getInsts] {
                if {[string match ${name}* [$inst getName]]} { lappend inserted [$inst getName] }
            }
            if {[llength $inserted] != 1} { error "delay stage $name not found once: $inserted" }
            remove_buffers {*}$inserted
            estimate_parasitics -placement
            set figures $before
            break
        }
        set skew $new_skew
        incr stage
    }
    legalize
    estimate_parasitics -placement
}
set figures [report_trees "trees balanced"]

# Taps are the trunk nets and, for a shallow tree, the port's own net beside
# the pin.
set taps {}
set port_net [[$block findBTerm clk_core] getNet]
set root [[lindex [$port_net getITerms] 0] getInst]
lassign [$root getLocation] x y
lappend taps [list [$port_net getName] [arrival [get_pins [$root getName]/A]] $x $y]
foreach buffer [trunk_buffers clk_core] {
    lassign [$buffer getLocation] x y
    # The crossing is tapped above the row, beside its repeater: the octave
    # SRAMs stand up to 1.1 mm from the gap, and from the repeater's net the
    # farthest led by 0.34 ns at best.
    if {$buffer eq $entry} { lassign [$repeat getLocation] x y }
    lappend taps [list [[[$buffer findITerm X] getNet] getName] [arrival [get_pins [$buffer getName]/X]] $x $y]
}
set macros {}
set index 0
dict for {inst terms} $sram_clock_pins {
    set neighbours [neighbour_clock_pins $inst]
    if {![llength $neighbours]} { error "[$inst getName]: no registers around the macro" }
    lassign [clock_pin_location $inst $terms] pin_x pin_y
    set location [beside_pins $inst $terms]
    set branches {}
    set pin_side [octave_side $rows [expr {$pin_y / double($dbu)}]]
    foreach tap $taps {
        lassign $tap net_name at x y
        # A branch stays on its macro's side of the south octave row.
        if {[octave_side $rows [expr {$y / double($dbu)}]] ne $pin_side} continue
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set beside [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 5.0}]]
        set midway [list [expr {([lindex $beside 0] + [lindex $location 0]) / 2.0}] \
            [expr {([lindex $beside 1] + [lindex $location 1]) / 2.0}]]
        # A long branch needs its repeater. A short one may take it too, as
        # one more stage: in run release_1_2 the octave flops arrived at
        # 2.30 ns and the longest short branch from the channel's taps left
        # octave SRAMs 4 and 5 leading by 1.06 ns against an aim of 0.83.
        set repeats [list [list $midway [dict get $buffer_delay sg13g2_buf_16]]]
        if {$distance <= $repeat_limit} { set repeats [linsert $repeats 0 {{} 0.0}] }
        dict for {master delay} $buffer_delay {
            if {$distance <= $stub_limit} {
                lappend branches [list $net_name "" {} {} $master [expr {$at + $delay + $wire_delay * $distance}] ""]
            }
            set feed_masters [expr {$distance > $strong_feed_limit ? {sg13g2_buf_16} : {sg13g2_buf_8 sg13g2_buf_16}}]
            foreach option $repeats {
                lassign $option repeat repeat_delay
                foreach feed_master $feed_masters {
                    set guess [expr {$at + [dict get $buffer_delay $feed_master] + $repeat_delay + $delay + $wire_delay * $distance}]
                    lappend branches [list $net_name $feed_master $beside $repeat $master $guess ""]
                    foreach trim_master $trim_masters {
                        lappend branches [list $net_name $feed_master $beside $repeat $master \
                            [expr {$guess + [dict get $trim_delay $trim_master]}] $trim_master]
                    }
                }
            }
        }
    }
    dict set macros $inst [dict create terms $terms neighbours $neighbours branches $branches \
        location $location name sram_clock_buffer_$index \
        correction 0.0 tried {} best {} settled 0]
    incr index
}

# Each tap feeds one macro at most, so that a trial does not load another
# macro's settled branch. The crossing and the repeater's net may feed every
# octave SRAM, as they are the channel's only early nets. Every tap must
# have a free load, since the gate trunk's nets can be full. Trials still load
# the trunk above the flops, so the settled leads are measured again after
# the rounds, and those that drifted more than the specified half window
# (0.05 ns) from their aim are tried again.
set used_taps {}
set lead_drift 0.05
proc settle_leads {} {
    global macros used_taps block lead_drift
    for {set pass 0} {$pass < 3} {incr pass} {
        for {set round 0} {$round < 16} {incr round} {
            set trials {}
            dict for {inst macro} $macros {
                if {[dict get $macro settled]} continue
                lassign [lead_aim cts $inst] aim half
                set target [expr {[mean [lmap pin [dict get $macro neighbours] {arrival $pin}]] - $aim}]
                set choice {}
                set position 0
                foreach branch [dict get $macro branches] {
                    set tap_net [$block findNet [lindex $branch 0]]
                    if {$position ni [dict get $macro tried] && [input_loads $tap_net] < 8
                        && ([lindex $branch 0] ni $used_taps || [lindex $branch 0] in {octave_clock_cross octave_clock})} {
                        set miss [expr {abs([lindex $branch 5] + [dict get $macro correction] - $target)}]
                        if {![llength $choice] || $miss < [lindex $choice 0]} {
                            set choice [list $miss $position]
                        }
                    }
                    incr position
                }
                if {![llength $choice]} continue
                set position [lindex $choice 1]
                dict lappend macros $inst tried $position
                lassign [lindex [dict get $macro branches] $position] net_name feed_master feed_location repeat_location master guess trim_master
                hang_macro $inst [dict get $macro terms] [$block findNet $net_name] $feed_master $feed_location \
                    $repeat_location $master [dict get $macro location] [dict get $macro name] $trim_master
                lappend used_taps $net_name
                lappend trials [list $inst $position $guess]
            }
            if {![llength $trials]} break

            estimate_parasitics -placement
            foreach trial $trials {
                lassign $trial inst position guess
                set macro [dict get $macros $inst]
                set at [pin_arrival $inst [dict get $macro terms]]
                set lead [expr {[mean [lmap pin [dict get $macro neighbours] {arrival $pin}]] - $at}]
                lassign [lead_aim cts $inst] aim half
                set miss [expr {abs($lead - $aim)}]
                dict set macros $inst correction [expr {$at - $guess}]
                set best [dict get $macro best]
                if {![llength $best] || $miss < [lindex $best 0]} {
                    dict set macros $inst best [list $miss $lead $position]
                }
                if {$miss <= $half} {
                    dict set macros $inst settled 1
                } else {
                    unhang_macro [dict get $macro name]
                    set net_name [lindex [dict get $macro branches] $position 0]
                    set used_taps [lsearch -all -inline -exact -not $used_taps $net_name]
                }
            }
            puts "SRAM clock lead round $round: [llength $trials] trials"
        }

        estimate_parasitics -placement
        set drifted 0
        dict for {inst macro} $macros {
            if {![dict get $macro settled]} continue
            set lead [expr {[mean [lmap pin [dict get $macro neighbours] {arrival $pin}]] - [pin_arrival $inst [dict get $macro terms]]}]
            if {abs($lead - [lindex [lead_aim cts $inst] 0]) > $lead_drift} {
                unhang_macro [dict get $macro name]
                set net_name [lindex [dict get $macro branches] [lindex [dict get $macro best] 2] 0]
                set used_taps [lsearch -all -inline -exact -not $used_taps $net_name]
                dict set macros $inst settled 0
                dict set macros $inst best {}
                incr drifted
            }
        }
        puts "SRAM clock lead pass $pass: $drifted settled leads drifted more than $lead_drift ns from their aim"
        if {!$drifted} break
    }
}

# Macros left unsettled hang on their best trial.
proc hang_best {} {
    global macros block
    dict for {inst macro} $macros {
        if {[dict get $macro settled]} continue
        lassign [dict get $macro best] miss lead position
        lassign [lindex [dict get $macro branches] $position] net_name feed_master feed_location repeat_location master guess trim_master
        hang_macro $inst [dict get $macro terms] [$block findNet $net_name] $feed_master $feed_location \
            $repeat_location $master [dict get $macro location] [dict get $macro name] $trim_master
    }
}

settle_leads
hang_best
note_time "SRAM leads"

legalize
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design

# Buffer removal is skipped: with the stage margin, its slew estimate ran for
# over 20 minutes on the first endpoint, a scan enable of a clock gate.
repair_setup $stage_margin(cts) -repair_tns 100 -skip_buffer_removal
note_time "setup repair"
repair_hold 0.10
note_time "hold repair"

# -----------------------------------------------------------------------------
# SRAM clock lead after repair
# -----------------------------------------------------------------------------
# Legalization and repair move the branches' buffers and the flops' loads, so
# every lead is measured again. A macro more than 0.05 ns from its aim starts
# a new search over all its branches; in run signoff_third two macros had not
# settled, and the passes retried only leads that had drifted.
estimate_parasitics -placement
set restarted 0
dict for {inst macro} $macros {
    set lead [expr {[mean [lmap pin [dict get $macro neighbours] {arrival $pin}]] - [pin_arrival $inst [dict get $macro terms]]}]
    if {abs($lead - [lindex [lead_aim cts $inst] 0]) <= $lead_drift} {
        dict set macros $inst settled 1
        continue
    }
    unhang_macro [dict get $macro name]
    set position [lindex [dict get $macro best] 2]
    set used_taps [lsearch -all -inline -exact -not $used_taps [lindex [dict get $macro branches] $position 0]]
    dict set macros $inst settled 0
    dict set macros $inst best {}
    dict set macros $inst tried {}
    dict set macros $inst correction 0.0
    incr restarted
}
puts "SRAM clock leads searched again after repair: $restarted"
if {$restarted} {
    settle_leads
    hang_best
    legalize
    estimate_parasitics -placement
    repair_setup $stage_margin(cts) -repair_tns 100 -skip_buffer_removal
    repair_hold 0.10
    note_time "SRAM leads and repair again"
}

set lead_rows {}
dict for {inst macro} $macros {
    lassign [dict get $macro best] miss lead position
    lassign [lindex [dict get $macro branches] $position] net_name feed_master feed_location repeat_location master guess trim_master
    set cells [string trim "$feed_master [expr {[llength $repeat_location] ? {sg13g2_buf_16} : {}}] $trim_master $master"]
    lappend lead_rows [list [$inst getName] [dict get $macro name] [join $cells +] $net_name \
        [llength [dict get $macro neighbours]]]
}


# A last design repair mends the slew, load and fanout that either repair
# left.
repair_design

legalize
check_placement
estimate_parasitics -placement

# The tree is reported against its targets, which global route enforces,
# and only the planned crossing may pass the south octave row.
set misses [judge_clock cts $flow_dir/reports/cts_clock.txt]
set crossings [lsearch -all -inline -glob $misses "*cross the south octave row"]
if {[llength $crossings]} { error "clock tree: [join $crossings {; }]" }

# The Liberty's fanout limit of 8 holds on clock nets too, and the ECO
# repairs no clock net.
set crowded {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [input_loads $net] > 8} { lappend crowded "[$net getName] ([input_loads $net])" }
}
if {[llength $crowded]} { error "clock tree: clock nets over 8 loads: [join $crowded {, }]" }

# The tree must leave the clock gating as synthesis made it.
set gating_after [gates_behind_gates]
if {$gating_after ne $gating_before} {
    error "clock tree: clock gates behind other gates changed from [llength $gating_before] to [llength $gating_after]: [lrange $gating_after 0 4]"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set handle [open $flow_dir/reports/cts_sram_lead.txt w]
puts $handle [format "%-34s %-22s %-44s %8s %8s %8s %6s  %s" macro buffer cell pin_ns flops_ns lead_ns flops tap]
foreach row $lead_rows {
    lassign $row inst_name buffer_name master tap_name count
    set inst [$block findInst $inst_name]
    set terms [dict get $sram_clock_pins $inst]
    set neighbours [neighbour_clock_pins $inst]
    set flops [mean [lmap pin $neighbours {arrival $pin}]]
    foreach term $terms {
        set at [arrival [get_pins $inst_name/$term]]
        puts $handle [format "%-34s %-22s %-44s %8.3f %8.3f %8.3f %6d  %s" $inst_name/$term $buffer_name $master \
            $at $flops [expr {$flops - $at}] [llength $neighbours] $tap_name]
    }
}
close $handle

# Register clock arrivals at the slow corner, by clock
set arrivals {}
foreach pin [get_pins -hierarchical * -filter is_register_clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $tech(clock_gates) || [get_property $cell is_memory]} continue
    dict lappend arrivals [get_name [get_property $pin clocks]] [arrival $pin]
}
set clock_count {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $clock_cells} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            dict incr clock_count $master
        }
    }
}
set handle [open $flow_dir/reports/cts.txt w]
puts $handle "Register clock arrival at the slow corner, ns"
puts $handle [format "%-9s %6s %7s %7s %7s %7s %7s" clock sinks min q10 median q90 max]
dict for {clock times} $arrivals {
    set times [lsort -real $times]
    set count [llength $times]
    puts $handle [format "%-9s %6d %7.3f %7.3f %7.3f %7.3f %7.3f" $clock $count [lindex $times 0] \
        [lindex $times [expr {$count / 10}]] [lindex $times [expr {$count / 2}]] \
        [lindex $times [expr {9 * $count / 10}]] [lindex $times end]]
}
puts $handle "\nClock buffers: $clock_count"
close $handle
append_report $flow_dir/reports/cts.txt report_tns
append_report $flow_dir/reports/cts.txt report_wns
append_report $flow_dir/reports/cts.txt report_worst_slack -min
append_report $flow_dir/reports/cts.txt report_check_types -max_slew -max_capacitance -max_fanout -violators
append_report $flow_dir/reports/cts.txt report_design_area
append_report $flow_dir/reports/cts.txt report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 3
write_endpoint_slacks $flow_dir/reports/endpoints_cts.txt
save_stage cts
