# =============================================================================
# views_lef.tcl : abstract LEF against the final layout
# =============================================================================

source flow/settings.tcl
set_thread_count 2

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$flow_dir/views"}]
set lef $view_dir/$design.lef
if {![file exists $lef]} { error "$lef is missing" }

read_db $flow_dir/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc verdict {passed label detail} {
    puts [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $label $detail]
    if {!$passed} { incr ::failures }
}

# Die edge that a pin box lies on, or inside for a pin within the die
proc edge_of {xl yl xh yh} {
    global die
    if {$xl == [$die xMin]} { return W }
    if {$xh == [$die xMax]} { return E }
    if {$yl == [$die yMin]} { return S }
    if {$yh == [$die yMax]} { return N }
    return inside
}

# Parts of a rectangle that no rectangle of the list covers
proc uncovered {target rects} {
    set pieces [list $target]
    foreach rect $rects {
        lassign $rect cxl cyl cxh cyh
        set remaining {}
        foreach piece $pieces {
            lassign $piece xl yl xh yh
            if {$cxl >= $xh || $cxh <= $xl || $cyl >= $yh || $cyh <= $yl} {
                lappend remaining $piece
                continue
            }
            if {$cyl > $yl} { lappend remaining [list $xl $yl $xh $cyl] }
            if {$cyh < $yh} { lappend remaining [list $xl $cyh $xh $yh] }
            set bottom [expr {max($yl, $cyl)}]
            set top    [expr {min($yh, $cyh)}]
            if {$cxl > $xl} { lappend remaining [list $xl $bottom $cxl $top] }
            if {$cxh < $xh} { lappend remaining [list $cxh $bottom $xh $top] }
        }
        set pieces $remaining
    }
    return $pieces
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Read as a library beside the block; any warning is a defect of the view.
utl::teeStringBegin
set failed [catch {read_lef $lef} message]
set output [utl::teeStringEnd]
if {$failed || [regexp {(WARNING|ERROR) [A-Z]+-\d+} $output]} {
    error "$lef: [string trim "$message $output"]"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$lef has no macro $design" }

set x0 [$die xMin]
set y0 [$die yMin]
lassign [$master getOrigin] origin_x origin_y
verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] "size" \
    "LEF [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy] dbu"
verdict [expr {$origin_x == 0 && $origin_y == 0 && $x0 == 0 && $y0 == 0}] "origin" \
    "LEF origin $origin_x $origin_y, die corner $x0 $y0 dbu"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set ports 0
set moved 0
array set edges {W 0 E 0 S 0 N 0 inside 0}
foreach bterm [$block getBTerms] {
    incr ports
    set name [$bterm getName]
    set layout {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend layout [list [[$box getTechLayer] getName] [edge_of {*}$rect] {*}$rect]
        }
    }
    set abstract {}
    set mterm [$master findMTerm $name]
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                    [expr {[$box xMax] + $x0}] [expr {[$box yMax] + $y0}]]
                lappend abstract [list [[$box getTechLayer] getName] [edge_of {*}$rect] {*}$rect]
            }
        }
    }
    set layout [lsort $layout]
    set abstract [lsort $abstract]
    if {$mterm eq "NULL"} {
        puts "FAIL  pin            $name is not in the LEF"
        incr moved
    } elseif {$layout ne $abstract} {
        puts "FAIL  pin            $name layout {[lsort -unique [lmap shape $layout {lrange $shape 0 1}]]},\
            LEF {[lsort -unique [lmap shape $abstract {lrange $shape 0 1}]]}, [llength $layout] and [llength $abstract] shapes"
        incr moved
    }
    foreach edge [lsort -unique [lmap shape $layout {lindex $shape 1}]] { incr edges($edge) }
}
set extra 0
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        puts "FAIL  pin            [$mterm getName] is in the LEF only"
        incr extra
    }
}
verdict [expr {$ports > 0 && $moved == 0 && $extra == 0}] "pins" \
    "$ports ports, $moved off their layout shape, edge or layer, $extra extra;\
    W $edges(W), E $edges(E), S $edges(S), N $edges(N), inside $edges(inside)"

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend obstruction([$layer getName]) [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
        [expr {[$box xMax] + $x0}] [expr {[$box yMax] + $y0}]]
}

# Every macro on each of its routing layers
set macros 0
foreach inst [$block getInsts] {
    set macro_master [$inst getMaster]
    if {![$macro_master isBlock]} continue
    incr macros
    set layers {}
    foreach box [$macro_master getObstructions] { lappend layers [$box getTechLayer] }
    foreach mterm [$macro_master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [$box getTechLayer] }
        }
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set open {}
    foreach layer [lsort -unique $layers] {
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set rects [expr {[info exists obstruction([$layer getName])] ? $obstruction([$layer getName]) : {}}]
        if {[llength [uncovered $rect $rects]]} { lappend open [$layer getName] }
    }
    verdict [expr {![llength $open]}] "macro" "[$inst getName] ([$macro_master getName])\
        [expr {[llength $open] ? "open on $open" : "covered on all its routing layers"}]"
}
verdict [expr {$macros > 0}] "macros" "$macros macros in the layout"

# Every routing layer that carries a wire, a special wire or a pin. Signal
# wires are read from a DEF of the database, whose wire shapes have no Tcl
# iterator.
set used {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { lappend used [[$box getTechLayer] getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend used [[$box getTechLayer] getName] }
    }
}
set def_file $flow_dir/checks/views_lef_[pid].def
file mkdir [file dirname $def_file]
write_def $def_file
set handle [open $def_file]
set def [read $handle]
close $handle
file delete $def_file
set start [string first "\nNETS " $def]
set end [string first "\nEND NETS" $def]
if {$start < 0 || $end < $start} { error "no NETS section in the DEF of the layout" }
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] in $used} continue
    if {[regexp "\\m(ROUTED|NEW) [$layer getName]\\M" [string range $def $start $end]]} {
        lappend used [$layer getName]
    }
}
# The obstructions must reach every shape of the layout. The die can be
# larger than that by an empty margin, which is reported but left open.
set extent [$block getBBox]
set extent_rect [list [$extent xMin] [$extent yMin] [$extent xMax] [$extent yMax]]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer [lsort -unique $used] {
    set rects [expr {[info exists obstruction($layer)] ? $obstruction($layer) : {}}]
    foreach {name rect} [list extent $extent_rect die $die_rect] {
        set unblocked($name) 0
        foreach piece [uncovered $rect $rects] {
            lassign $piece xl yl xh yh
            set unblocked($name) [expr {$unblocked($name) + ($xh - $xl) * double($yh - $yl)}]
        }
    }
    verdict [expr {$unblocked(extent) == 0}] "layer $layer" [format "%.2f %% of the layout extent and %.2f %% of the die not obstructed" \
        [expr {100.0 * $unblocked(extent) / ([$extent getDX] * double([$extent getDY]))}] \
        [expr {100.0 * $unblocked(die) / ([$die dx] * double([$die dy]))}]]
}
verdict [expr {[llength $used] > 0}] "layers" "used: [lsort -unique $used]"

puts "[expr {$failures ? "FAIL" : "PASS"}]  LEF            $failures failures"
exit [expr {$failures > 0}]
