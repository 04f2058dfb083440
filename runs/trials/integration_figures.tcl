# =============================================================================
# integration_figures.tcl : run figures for the integration notes
# =============================================================================
# Usage: FLOW_DIR=<build>/flow openroad -no_init -no_splash -exit runs/trials/integration_figures.tcl
# Prints the figures of doc/integration.rst in the order, units and rounding
# of its tables, and exits 1 after any FAIL line.

source flow/settings.tcl
source flow/procs.tcl
set_thread_count 2

set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner_names {slow slow typ typical fast fast}

set interfaces {
    dfr_in    in  {dfr_valid dfr_data[*]}
    dfr_ready out {dfr_ready}
    ref_phase in  {ref_phase[*]}
    ref_slot  out {ref_slot[*]}
    fw        out {fw_valid fw_client[*] fw_word[*]}
    reg_in    in  {reg_req reg_we reg_addr[*] reg_wdata[*]}
    reg_out   out {reg_ack reg_err reg_rdata[*]}
}
set interface_labels {
    dfr_in    {dfr_* in}
    dfr_ready dfr_ready
    ref_phase ref_phase
    ref_slot  ref_slot
    fw        fw_*
    reg_in    {reg_* in}
    reg_out   {reg_* out}
}

# -----------------------------------------------------------------------------
# One corner's timing
# -----------------------------------------------------------------------------
# Each corner is timed in a session of its own, as sign-off times it, so that
# the port budgets refer to the register nearest the mean at that corner. The
# session prints its figures as FIGURE lines.
if {[info exists ::env(FIGURES_CORNER)]} {
    set corner $::env(FIGURES_CORNER)
    lassign [dict get $corner_views $corner] stdcell sram
    read_db $flow_dir/final.odb
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib
    read_liberty $kit/sg13g2_sram/lib/${octave_master}_$sram.lib
    read_liberty $kit/sg13g2_sram/lib/${capture_master}_$sram.lib
    read_spef $flow_dir/views/${design}_$corner.spef
    set ::clock_tree_built 1
    read_constraints constraints/func.sdc

    # Clock figures with the constraints' 5% derate
    set figures [clock_figures]
    puts "FIGURE latest [format %.6f [lindex [dict get $figures latest] 0]] [lindex [dict get $figures latest] 1]"
    puts "FIGURE slew [format %.6f [lindex [dict get $figures slew] 0]] [lindex [dict get $figures slew] 1]"
    dict for {pin lead} [dict get $figures leads] {
        puts "FIGURE lead $pin [format %.6f $lead]"
    }

    # Worst port paths with the constraints' 5% derate. Every port of an
    # interface has the same budget and reference, so the worst path also
    # gives the latest and earliest time at the pins.
    foreach {interface direction patterns} $interfaces {
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach delay {max min} {
            set worst ""
            foreach end [find_timing_paths $side [get_ports $patterns] -path_delay $delay] {
                if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
            }
            if {$worst eq ""} continue
            set point [lindex [get_property $worst points] [expr {$direction eq "in" ? 0 : "end"}]]
            puts [format "FIGURE port %s %s %.6f %.6f" $interface $delay [get_property $worst slack] [get_property $point arrival]]
        }
    }

    # Insertion delay without derate
    foreach side {-early -late} {
        set_timing_derate $side -cell_delay 1.0
        set_timing_derate $side -net_delay  1.0
    }
    set sinks {registers {} srams {} clk_reg {}}
    foreach pin [get_pins -hierarchical * -filter is_register_clock] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $tech(clock_gates)} continue
        set group registers
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} { set group srams }
        if {[get_name [get_property $pin clocks]] eq "clk_reg"} { set group clk_reg }
        dict lappend sinks $group [get_property $pin arrival_max_rise]
    }
    dict for {group times} $sinks {
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
        puts [format "FIGURE %s %d %.6f %.6f %.6f" $group [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
    exit
}

# -----------------------------------------------------------------------------
# Reading and printing
# -----------------------------------------------------------------------------
set failures {}
proc fail {text} {
    global failures
    if {$text ni $failures} {
        lappend failures $text
        puts "FAIL $text"
    }
}

# A figure of a nested dict, or FAIL where it is missing
proc pick {source label args} {
    if {[dict exists $source {*}$args]} { return [dict get $source {*}$args] }
    fail "$label figure [join $args /] was not found"
    return FAIL
}

# A number with thousands separated by commas, or FAIL as it stands
proc number {value digits {sign ""}} {
    if {![string is double -strict $value]} { return FAIL }
    set text [format "%${sign}.${digits}f" $value]
    regexp {^([+-]?)(\d+)(.*)$} $text -> prefix whole rest
    while {[regsub {(\d)(\d{3})(,|$)} $whole {\1,\2\3} whole]} {}
    return $prefix$whole$rest
}

proc heading {text} {
    puts "\n$text"
    puts [string repeat - [string length $text]]
}

set build_dir   [file dirname [file normalize $flow_dir]]
set signoff_dir $build_dir/signoff/$design

read_db $flow_dir/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Sign-off figures
# -----------------------------------------------------------------------------
set signoff {}
catch {exec python3 [file rootname [info script]].py $signoff_dir 2>@1} output
foreach line [split $output \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        ""         {}
        FAIL       { fail [join [lrange $words 1 end]] }
        drop       { dict set signoff drop [lindex $words 1] [lrange $words 2 end] }
        spread     { dict set signoff spread [lindex $words 2] [lrange $words 3 end] }
        verdict - arrival - sources - power - cell_power - shift {
            dict set signoff {*}[lrange $words 0 end-1] [lindex $words end]
        }
        default    { fail "sign-off figures: unread line '$line'" }
    }
}

# -----------------------------------------------------------------------------
# Timing at each corner
# -----------------------------------------------------------------------------
set timing {}
foreach corner [dict keys $corner_views] {
    set failed [catch {exec env FIGURES_CORNER=$corner openroad -no_init -no_splash -exit [info script] 2>@1} output]
    foreach line [split $output \n] {
        if {![regexp {^FIGURE (.*)$} $line -> rest]} continue
        set words [regexp -all -inline {\S+} $rest]
        switch -- [lindex $words 0] {
            lead    { dict set timing $corner lead [lindex $words 1] [lindex $words 2] }
            port    { dict set timing $corner port [lindex $words 1] [lindex $words 2] [lrange $words 3 end] }
            default { dict set timing $corner [lindex $words 0] [lrange $words 1 end] }
        }
    }
    if {$failed} {
        fail "timing at $corner did not finish: [join [lrange [split [string trim $output] \n] end-4 end] { / }]"
    }
}

# -----------------------------------------------------------------------------
# 1 Block
# -----------------------------------------------------------------------------
heading "1 Block: build $build_dir"
puts "Die                   [number [expr {[$die dx] / double($dbu)}] 2] by [number [expr {[$die dy] / double($dbu)}] 2] um"
puts "Sign-off verdict      [pick $signoff sign-off verdict]"

# -----------------------------------------------------------------------------
# 3 Pins
# -----------------------------------------------------------------------------
# The rows are the document's. Each must be a run of neighbours along its
# edge, in the document's order, for the table to stand.
set pin_rows {
    west  dfr_valid                 {^dfr_valid$}
    west  dfr_data                  {^dfr_data\[\d+\]$}
    west  dfr_ready                 {^dfr_ready$}
    west  ref_phase                 {^ref_phase\[\d+\]$}
    west  ref_slot                  {^ref_slot\[\d+\]$}
    east  fw_valid                  {^fw_valid$}
    east  fw_client                 {^fw_client\[\d+\]$}
    east  fw_word                   {^fw_word\[\d+\]$}
    south clk_reg                   {^clk_reg$}
    south rst_reg_n                 {^rst_reg_n$}
    south {reg_req, reg_we}         {^reg_(req|we)$}
    south reg_addr                  {^reg_addr\[\d+\]$}
    south reg_wdata                 {^reg_wdata\[\d+\]$}
    south {reg_ack, reg_err}        {^reg_(ack|err)$}
    south reg_rdata                 {^reg_rdata\[\d+\]$}
    south {scan_in[7], scan_out[7]} {^scan_(in|out)\[7\]$}
    south clk_core                  {^clk_core$}
    south rst_core_n                {^rst_core_n$}
    south test_mode                 {^test_mode$}
    south scan_en                   {^scan_en$}
    south {scan_in[n], scan_out[n]} {^scan_(in|out)\[[0-6]\]$}
}

set edge_pins {west {} east {} south {} north {}}
set edge_layers {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        set edge north
    }
    set position [expr {$edge in {west east} ? $y : $x}]
    dict lappend edge_pins $edge [list [$bterm getName] $position]
    dict set edge_layers $edge [[$box getTechLayer] getName] 1
}

heading "3 Pins"
foreach edge {west east south north} {
    set count [llength [dict get $edge_pins $edge]]
    set layers [expr {[dict exists $edge_layers $edge] ? [join [dict keys [dict get $edge_layers $edge]] {, }] : "none"}]
    puts [format "%-6s %4d pins on %s" $edge $count $layers]
}
puts ""
puts [format "%-6s %-28s %-6s %-11s %-11s %s" Edge "Ports, in order" Count "From (um)" "To (um)" "Pitch (um)"]
set placed {}
foreach edge {west east south north} {
    dict set placed $edge [lsort -real -index 1 [dict get $edge_pins $edge]]
}
set next {west 0 east 0 south 0 north 0}
foreach {edge label pattern} $pin_rows {
    set members [lsearch -all -inline -regexp -index 0 [dict get $placed $edge] $pattern]
    if {![llength $members]} {
        fail "no pin on the $edge edge matches $label"
        continue
    }
    set start [dict get $next $edge]
    set run [lrange [dict get $placed $edge] $start [expr {$start + [llength $members] - 1}]]
    if {$run ne $members} { fail "$label is not the next run of pins along the $edge edge" }
    dict set next $edge [expr {$start + [llength $members]}]

    # Buses run from bit 0 at the lower position.
    if {[regexp {^\w+$} $label] && [llength $members] > 1} {
        set bits [lmap member $members { regexp -inline {\d+(?=\]$)} [lindex $member 0] }]
        if {$bits ne [lsort -integer $bits]} { fail "$label does not run from bit 0 at the lower position" }
        set label "$label\[[tcl::mathfunc::min {*}$bits]..[tcl::mathfunc::max {*}$bits]\]"
    }
    set positions [lmap member $members {lindex $member 1}]
    set pitches {}
    foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
        dict set pitches [number [expr {$high - $low}] 2] 1
    }
    set last ""
    if {[llength $members] > 1} { set last [number [lindex $positions end] 2] }
    puts [format "%-6s %-28s %-6d %-11s %-11s %s" $edge $label [llength $members] \
        [number [lindex $positions 0] 2] $last [join [lsort -real [dict keys $pitches]] {, }]]
}
dict for {edge count} $next {
    if {$count != [llength [dict get $placed $edge]]} {
        fail "[expr {[llength [dict get $placed $edge]] - $count}] pins on the $edge edge are in no row of the table"
    }
}

# -----------------------------------------------------------------------------
# 4.2 Insertion delay
# -----------------------------------------------------------------------------
heading "4.2 Insertion delay (ns), no derate but the latest sink's"
puts [format "%-11s %-29s %-18s %-14s %s" Corner "clk_core registers," "clk_core SRAM" "Latest sink," clk_reg]
puts [format "%-11s %-29s %-18s %-14s %s" "" "min / mean / max (ns)" "pins (ns)" "5% OCV (ns)" (ns)]
foreach corner [dict keys $corner_views] {
    lassign [pick $timing "$corner timing" $corner registers] count low mean high
    lassign [pick $timing "$corner timing" $corner srams] sram_count sram_low sram_mean sram_high
    lassign [pick $timing "$corner timing" $corner clk_reg] reg_count reg_low reg_mean reg_high
    lassign [pick $timing "$corner timing" $corner latest] latest
    puts [format "%-11s %-29s %-18s %-14s %s" [dict get $corner_names $corner] \
        "[number $low 3] / [number $mean 3] / [number $high 3]" "[number $sram_low 3] to [number $sram_high 3]" \
        [number $latest 3] "[number $reg_low 3] to [number $reg_high 3]"]
}

set lead_window {0.70 0.80}
puts ""
lassign [pick $timing "slow timing" slow latest] latest latest_pin
puts "Latest sink at slow, 5% OCV    [number $latest 3] ns at $latest_pin"
set leads {}
set inside 0
if {[dict exists $timing slow lead]} {
    dict for {pin lead} [dict get $timing slow lead] {
        lappend leads [list $pin $lead]
        if {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]} { incr inside }
    }
}
set leads [lsort -real -index 1 $leads]
if {[llength $leads] != 14} { fail "[llength $leads] SRAM clock leads found at slow, 14 expected" }
if {[llength $leads]} {
    lassign [lindex $leads 0] low_pin low
    lassign [lindex $leads end] high_pin high
    puts "SRAM clock leads at slow, 5% OCV    $inside of [llength $leads] within [lindex $lead_window 0] to [lindex $lead_window 1] ns"
    puts "    least [number $low 3] ns at $low_pin"
    puts "    most  [number $high 3] ns at $high_pin"
}
lassign [pick $timing "slow timing" slow slew] slew slew_pin
puts "Worst clock slew at slow    [number $slew 3] ns at $slew_pin (limit $tech(clock_transition) ns)"

# Liberty view's clock tree paths, from the timing() groups of the clock pin
set tree_paths {}
set liberty $flow_dir/views/${design}_slow.lib
if {[catch {open $liberty} handle]} {
    fail "$liberty cannot be read"
} else {
    set text [read $handle]
    close $handle
    if {[regexp -indices {pin\s*\(\s*"?clk_core"?\s*\)} $text found]} {
        set pin_text [string range $text [lindex $found 1] end]
        if {[regexp -indices {\n\s*pin\s*\(} $pin_text found]} { set pin_text [string range $pin_text 0 [lindex $found 0]] }
        set starts [lmap group [regexp -all -inline -indices {timing\s*\(\s*\)} $pin_text] {lindex $group 0}]
        foreach start $starts stop [lrange $starts 1 end] {
            set group_text [string range $pin_text $start [expr {$stop eq "" ? "end" : $stop - 1}]]
            if {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?\s*;} $group_text -> side]
                && [regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-\d.eE]+)"} $group_text -> value]} {
                dict set tree_paths $side $value
            }
        }
    }
}
puts "Liberty clock tree path, clk_core at slow, rising edge    [number [pick $tree_paths Liberty min] 3] to [number [pick $tree_paths Liberty max] 3] ns"

heading "4.2 Mean register arrival, as sign-off measured it"
puts [format "%-11s %-15s %-15s %s" Corner clk_core clk_reg "Spread over the port registers"]
foreach corner [dict keys $corner_views] {
    lassign [pick $signoff sign-off spread $corner] spread limit
    set text "[number $spread 3] ns"
    if {$corner eq "slow"} { set text "$text on clk_core (limit $limit ns)" }
    puts [format "%-11s %-15s %-15s %s" [dict get $corner_names $corner] \
        "[number [pick $signoff sign-off arrival clk_core $corner] 3] ns" \
        "[number [pick $signoff sign-off arrival clk_reg $corner] 3] ns" $text]
}

# -----------------------------------------------------------------------------
# 5.3 Measured port slack
# -----------------------------------------------------------------------------
heading "5.3 Measured port slack, 5% OCV"
puts [format "%-17s %-16s %-16s %s" Interface "Setup / hold" "Setup / hold" "Setup / hold"]
puts [format "%-17s %-16s %-16s %s" "" "slow (ns)" "typical (ns)" "fast (ns)"]
foreach {interface direction patterns} $interfaces {
    set cells {}
    foreach corner [dict keys $corner_views] {
        set setup [lindex [pick $timing "$corner timing" $corner port $interface max] 0]
        set hold  [lindex [pick $timing "$corner timing" $corner port $interface min] 0]
        lappend cells "[number $setup 3] / [number $hold 3]"
    }
    puts [format "%-17s %-16s %-16s %s" [dict get $interface_labels $interface] {*}$cells]
}

# Times count from the ideal edge at the clock port, as the timer gives
# them, so they hold the delay of the clock port's assumed buf_2 driver.
puts ""
puts [format "%-17s %-31s %s" Interface "Slow, latest / earliest (ns)" "Fast, latest / earliest (ns)"]
foreach interface {dfr_in ref_phase dfr_ready ref_slot fw reg_in reg_out} {
    set direction [lindex $interfaces [expr {[lsearch -exact $interfaces $interface] + 1}]]
    set cells {}
    foreach corner {slow fast} {
        lassign [pick $timing "$corner timing" $corner port $interface max] setup setup_arrival
        lassign [pick $timing "$corner timing" $corner port $interface min] hold hold_arrival
        if {$direction eq "in" && [string is double -strict $setup] && [string is double -strict $hold]} {
            set latest   [expr {$setup_arrival + $setup}]
            set earliest [expr {$hold_arrival - $hold}]
        } else {
            set latest   $setup_arrival
            set earliest $hold_arrival
        }
        lappend cells "[number $latest 3] / [number $earliest 3]"
    }
    puts [format "%-17s %-31s %s" [dict get $interface_labels $interface] {*}$cells]
}

# -----------------------------------------------------------------------------
# 7.1 Supply straps and feed points
# -----------------------------------------------------------------------------
heading "7.1 Supply straps"
puts [format "%-6s %-8s %-10s %-10s %-33s %s" Net Straps Width Pitch "Centres (x)" Length]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set bottom [$box yMin]
            set top    [$box yMax]
            if {[dict exists $straps $centre]} {
                lassign [dict get $straps $centre] width old_bottom old_top
                set bottom [expr {min($bottom, $old_bottom)}]
                set top    [expr {max($top, $old_top)}]
            }
            dict set straps $centre [list [$box getDX] $bottom $top]
        }
    }
    if {![dict size $straps]} {
        fail "no TopMetal1 strap on $net"
        continue
    }
    set centres [lsort -integer [dict keys $straps]]
    set widths {}
    set pitches {}
    set bottoms {}
    set tops {}
    dict for {centre strap} $straps {
        lassign $strap width bottom top
        dict set widths [number [expr {$width / double($dbu)}] 1] 1
        lappend bottoms $bottom
        lappend tops $top
    }
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
        dict set pitches [number [expr {($high - $low) / double($dbu)}] 1] 1
    }
    puts [format "%-6s %-8d %-10s %-10s %-33s %s" $net [llength $centres] \
        "[join [dict keys $widths] {, }] um" "[join [dict keys $pitches] {, }] um" \
        "[number [expr {[lindex $centres 0] / double($dbu)}] 2] to [number [expr {[lindex $centres end] / double($dbu)}] 2] um" \
        "y = [number [expr {[tcl::mathfunc::min {*}$bottoms] / double($dbu)}] 1] to [number [expr {[tcl::mathfunc::max {*}$tops] / double($dbu)}] 1] um"]
}

# Feed points as the flow wrote them for the drop analysis
puts ""
set sources $flow_dir/reports/power_sources.toml
set points {}
if {[catch {open $sources} handle]} {
    fail "$sources cannot be read"
} else {
    set net ""
    while {[gets $handle line] >= 0} {
        regexp {^sources\.(\w+)\s*=} $line -> net
        if {[regexp {\[\s*"TopMetal1",\s*([-\d.]+),\s*([-\d.]+)\s*\]} $line -> x y]} { dict lappend points $net [list $x $y] }
    }
    close $handle
}
foreach net {VDD VSS} {
    if {![dict exists $points $net]} {
        fail "no feed point on $net in $sources"
        continue
    }
    set by_strap {}
    foreach point [dict get $points $net] { dict lappend by_strap [lindex $point 0] [lindex $point 1] }
    set per_strap {}
    set spacings {}
    dict for {x ys} $by_strap {
        dict set per_strap [llength $ys] 1
        set ys [lsort -real $ys]
        foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] { dict set spacings [format %g [expr {round(($high - $low) * 10) / 10.0}]] 1 }
    }
    set ys [lmap point [dict get $points $net] {lindex $point 1}]
    puts [format "Feed points %-4s %4d in %s rows from y = %s um to %s um, %s um apart (sign-off used %s)" $net \
        [llength [dict get $points $net]] [join [dict keys $per_strap] {, }] [number [tcl::mathfunc::min {*}$ys] 1] \
        [number [tcl::mathfunc::max {*}$ys] 1] [join [dict keys $spacings] {, }] [pick $signoff sign-off sources $net]]
}

# -----------------------------------------------------------------------------
# 7.2 Static drop
# -----------------------------------------------------------------------------
heading "7.2 Static drop, as sign-off measured it"
puts [format "%-6s %-13s %-21s %s" Rail "Worst drop" "Share of 1.2 V" "Worst place (um)"]
set worst_share 0.0
foreach net {VDD VSS} {
    lassign [pick $signoff sign-off drop $net] drop share name x y
    set kind "not in the layout"
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set master [$inst getMaster]
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {[$master isBlock]} {
            set kind SRAM
        } elseif {[$master getName] in $tech(clock_gates)} {
            set kind "clock gate"
        } elseif {[$master isSequential]} {
            set kind flop
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName] -> type]} {
            set kind [dict get {buf buffer inv inverter dlygate "delay cell"} $type]
        } else {
            set kind [$master getName]
        }
        if {$clock && $kind ne "clock gate"} { set kind "clock $kind" }
    }
    if {[string is double -strict $share]} { set worst_share [expr {max($worst_share, $share)}] }
    puts [format "%-6s %-13s %-21s %s" $net "[number $drop 3] mV" "[number $share 3]% (est.)" \
        "[number $x 2], [number $y 2] ($kind, $name)"]
}
puts "The block takes [number $worst_share 3]% of the 3% budget."

# -----------------------------------------------------------------------------
# 7.3 Power
# -----------------------------------------------------------------------------
# Flops and SRAMs sum sign-off's power per instance by cell type, and the
# combinational part is the rest less the clock network.
heading "7.3 Power, typical corner, sign-off workload"
set flops 0.0
set srams 0.0
set cell_power [expr {[dict exists $signoff cell_power] ? [dict get $signoff cell_power] : {}}]
if {![dict size $cell_power]} { fail "no power per cell type from sign-off" }
dict for {cell power} $cell_power {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        fail "sign-off's cell $cell is not in the layout's libraries"
    } elseif {[$master isBlock]} {
        set srams [expr {$srams + $power}]
    } elseif {[$master isSequential] && $cell ni $tech(clock_gates)} {
        set flops [expr {$flops + $power}]
    }
}
set total [pick $signoff sign-off power total]
set clock [pick $signoff sign-off power clock]
set combinational FAIL
if {[string is double -strict $total] && [string is double -strict $clock] && [dict size $cell_power]} {
    set combinational [expr {$total - $clock - $flops - $srams}]
} else {
    set flops FAIL
    set srams FAIL
}
puts [format "%-18s %s" Part Power]
foreach {part value} [list "Clock network" $clock Sequential $flops Combinational $combinational SRAMs $srams Total $total] {
    puts [format "%-18s %s mW (est.)" $part [number $value 2]]
}

# -----------------------------------------------------------------------------
# 9.1 Scan chains
# -----------------------------------------------------------------------------
# The flops or scan_out ports that a net reaches through buffers and delay
# cells, by their scan input
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

heading "9.1 Scan chains"
puts [format "%-6s %-13s %-7s %s" Chain Clock Flops Pins]
set total_flops 0
set longest 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set flops 0
    set clocks {}
    set end ""
    while {$end eq ""} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            fail "chain $chain: [llength $next] scan successors after $flops flops"
            break
        }
        if {[string match *dbBTerm* $next]} {
            set end [$next getName]
            break
        }
        incr flops
        dict set clocks [clock_source [[$next findITerm CLK] getNet]] 1
        set net [[$next findITerm Q] getNet]
    }
    if {$end eq ""} continue
    set total_flops [expr {$total_flops + $flops}]
    set longest [expr {max($longest, $flops)}]
    puts [format "%-6d %-13s %-7s scan_in\[%d\], %s" $chain [join [dict keys $clocks] {, }] [number $flops 0] $chain $end]
}
set shift_period 40.0
puts "The chains hold [number $total_flops 0] flops. A full load or unload takes [number $longest 0] shift cycles,\
    that is [number [expr {$longest * $shift_period / 1000.0}] 1] us at [format %g [expr {1000.0 / $shift_period}]] MHz."

# -----------------------------------------------------------------------------
# 9.2 Scan timing and shift simulation
# -----------------------------------------------------------------------------
heading "9.2 Scan timing, as sign-off measured it"
puts [format "%-37s %-13s %-13s %s" Check Slow Typical Fast]
foreach {label kind digits} {"Setup, mode shift" setup 3 "Hold, mode shift" hold 3 "scan_out setup, mode shift" scan_out 2} {
    set cells [lmap corner {slow typ fast} {
        set value [pick $signoff sign-off shift $kind $corner]
        expr {[string is double -strict $value] ? "[number $value $digits +] ns" : "FAIL"}
    }]
    puts [format "%-37s %-13s %-13s %s" $label {*}$cells]
}
puts ""
puts "The shift simulation is not timed here: read the SCAN_SHIFT line of"
puts "$build_dir/scan_shift/final/netlist/sim.log, written by scripts/scan_shift.sh final."

puts ""
if {[llength $failures]} {
    puts "FAIL: [llength $failures] figures could not be read"
    exit 1
}
puts "PASS: every figure read"
