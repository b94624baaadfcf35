# Holds a placed DEF and the flow settings to the floorplan and scan targets (run by openroad)

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { expr {double($value) / $::unit} }
proc verdict {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

# Outline: the die polygon less the core margins gives the L-shaped core
set points [[$block getDieAreaPolygon] getPoints]
set xs {}; set ys {}
set seen_points {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend xs [$point getX]; lappend ys [$point getY]
}
set die_x0 [tcl::mathfunc::min {*}$xs]; set die_x1 [tcl::mathfunc::max {*}$xs]
set die_y0 [tcl::mathfunc::min {*}$ys]; set die_y1 [tcl::mathfunc::max {*}$ys]
set corner ""
foreach x $xs y $ys {
    if {$x != $die_x0 && $x != $die_x1 && $y != $die_y0 && $y != $die_y1} { set corner [list $x $y] }
}
set corners [llength [lsort -unique [lmap x $xs y $ys { list $x $y }]]]
verdict [expr {$corners == 6 && $corner ne ""}] "the die is L-shaped ($corners corners)"
if {$corner eq ""} { exit 1 }
lassign $corner corner_x corner_y
set core [$block getCoreArea]
set margin_x [expr {[$core xMin] - $die_x0}]
set margin_y [expr {[$core yMin] - $die_y0}]
set x0 [expr {$die_x0 + $margin_x}]; set x1 [expr {$die_x1 - $margin_x}]
set y0 [expr {$die_y0 + $margin_y}]; set y1 [expr {$die_y1 - $margin_y}]
set notch_x [expr {$corner_x - $margin_x}]; set notch_y [expr {$corner_y - $margin_y}]
set core_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]] - [um [expr {$x1 - $notch_x}]] * [um [expr {$y1 - $notch_y}]]}]
set width [um [expr {$die_x1 - $die_x0}]]; set height [um [expr {$die_y1 - $die_y0}]]
verdict [expr {$width / $height > 1.6 && $width / $height < 2.5}] [format "bounding box %.0f x %.0f um (%.2f:1)" $width $height [expr {$width / $height}]]
proc in_notch {box} {
    expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}
}

# Macros: places, orientations, keep-outs
set macros {}; set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set banks {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $table_master} { set table $inst; continue }
    regexp $bank_pattern $name -> index
    dict set banks $index $inst
}
verdict [expr {[dict size $banks] == 5 && [info exists table]}] "five banks and the class table"
foreach {index orient} {0 R0 1 R0 2 MX 3 MX 4 MX} {
    set inst [dict get $banks $index]
    verdict [expr {[$inst getOrient] eq $orient}] "bank $index is $orient ([$inst getOrient])"
}
set table_orient [$table getOrient]
# The settings give each configuration its table place: MX on the south edge
# beside bank 4, or on end (R270, pins west) at the east end of the south edge.
set table_box [$table getBBox]
if {$table_place eq "south"} {
    verdict [expr {$table_orient eq "MX" && [$table_box yMin] == $y0}] "class table MX on the south edge ($table_orient)"
} else {
    verdict [expr {$table_orient eq "R270" && [$table_box xMax] == $x1 && [$table_box yMin] == $y0}] \
        "class table R270 at the east end of the south edge ($table_orient)"
}
set west [expr {($x0 + $notch_x) / 2}]
foreach index {0 1} { verdict [expr {[[[dict get $banks $index] getBBox] yMax] == $y1 && [[[dict get $banks $index] getBBox] xMax] <= $notch_x}] "bank $index on the north edge of the west half" }
foreach index {2 3 4} { verdict [expr {[[[dict get $banks $index] getBBox] yMin] == $y0}] "bank $index on the south edge" }
set channel [um [expr {[[[dict get $banks 0] getBBox] yMin] - [[[dict get $banks 2] getBBox] yMax]}]]
verdict [expr {abs($channel - $channel_west) < 30}] [format "west channel %.0f um" $channel]
set gap [um [expr {[[[dict get $banks 4] getBBox] xMin] - [[[dict get $banks 3] getBBox] xMax]}]]
verdict [expr {abs($gap - $pin_gap) < 30}] [format "pin gap %.0f um" $gap]
set above [um [expr {$notch_y - max([[[dict get $banks 4] getBBox] yMax], [$table_box yMax])}]]
verdict [expr {$above >= $least_channel_east}] [format "channel above bank 4 and the class table %.0f um" $above]
set clear [um [expr {$notch_x - max([[[dict get $banks 0] getBBox] xMax], [[[dict get $banks 1] getBBox] xMax])}]]
verdict [expr {$clear >= $notch_clearance - 0.01}] [format "notch %.0f um clear of the west half (at least %.0f)" $clear $notch_clearance]

set pins_side {R0 south MX north R270 west R90 east}
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set pins [dict get $pins_side [$inst getOrient]]
    set reach {}
    foreach side {west east south north} {
        dict set reach $side [expr {round(($side eq $pins ? $keepout_pins : $keepout_blind) * $unit) - 1}]
    }
    set xl [expr {[$box xMin] - [dict get $reach west]}]; set xh [expr {[$box xMax] + [dict get $reach east]}]
    set yl [expr {[$box yMin] - [dict get $reach south]}]; set yh [expr {[$box yMax] + [dict get $reach north]}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMin] < $xh && [$other xMax] > $xl && [$other yMin] < $yh && [$other yMax] > $yl} {
            incr intruders
            if {$intruders <= 5} { puts "     [$cell getName] ([[$cell getMaster] getName]) beside [$inst getName]" }
        }
    }
}
verdict [expr {$intruders == 0}] "keep-outs of $keepout_blind um (pin side $keepout_pins um) hold no cell ($intruders inside)"

# Notch and utilization
set in_notch 0
foreach row [$block getRows] { if {[in_notch [$row getBBox]]} { incr in_notch } }
verdict [expr {$in_notch == 0}] "no row in the notch ($in_notch)"
set in_notch 0
set cell_area 0.0
foreach cell $cells {
    set master [$cell getMaster]
    if {[in_notch [$cell getBBox]]} { incr in_notch }
    if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
verdict [expr {$in_notch == 0}] "no cell in the notch ($in_notch)"
set macro_area 0.0
foreach inst $macros { set box [$inst getBBox]; set macro_area [expr {$macro_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}] }
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lassign $utilization_band low high
verdict [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% (cells %.0f um2 over %.0f um2 free of the L-shaped core, band %.0f to %.0f%%)" \
        [expr {100 * $utilization}] $cell_area [expr {$core_area - $macro_area}] [expr {100 * $low}] [expr {100 * $high}]]

# Pins by interface
set bank3_right [[[dict get $banks 3] getBBox] xMax]
set bank4_left [[[dict get $banks 4] getBBox] xMin]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge ""
    foreach {pattern side} $pin_groups { if {[string match $pattern $name]} { set edge $side; break } }
    set box [$bterm getBBox]
    set tech_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set layer [$tech_layer getName]
    switch $edge {
        west  { set ok [expr {[$box xMin] == $die_x0 && [$box yMin] > $y0 && [$box yMax] < $y1}] }
        east  { set ok [expr {[$box xMax] == $die_x1 && [$box yMax] < $corner_y}] }
        south { set ok [expr {[$box yMin] == $die_y0 && [$box xMin] > $bank3_right && [$box xMax] < $bank4_left && $layer in $pin_layers_vertical}] }
        notch {
                # The router counts the notch as an obstruction, so these pins end one spacing short of it.
                set gap [$tech_layer getSpacing]
                set facing_east [expr {[$box xMax] == $corner_x - $gap && [$box yMin] >= $corner_y && $layer in $pin_layers_horizontal}]
                set facing_north [expr {[$box yMax] == $corner_y - $gap && [$box xMin] >= $corner_x && $layer in $pin_layers_vertical}]
                set ok [expr {$facing_east || $facing_north}]
                set ok [expr {$ok && hypot([$box xMin] - $corner_x, [$box yMin] - $corner_y) < 300 * $unit}] }
        default { set ok 0 }
    }
    if {!$ok} { lappend misplaced "$name ($edge, $layer)" }
}
verdict [expr {![llength $misplaced]}] "pins on their interface's edge ([llength $misplaced] off: [lrange $misplaced 0 4])"

# Scan chains, traced from each scan_in to its scan_out
# The next link of a chain on a net, through buffers: a scan input, a lockup
# latch or the gate of a scan output. Repair can put a chain's next link
# behind a flop's whole fanout tree, seen five buffers deep.
proc load_of {net {depth 0}} {
    set found ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($master eq $::lockup_latch && $pin eq "D")} { return $iterm }
        if {$master eq $::scan_out_gate && $pin eq "A"} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && [llength [$out getBTerms]]} { set found $iterm }
        }
    }
    if {$found ne "" || $depth > 20} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL"} continue
        set found [load_of $out [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}
# Spare flops come after stitching and stay off the chains.
set scan_masters [dict values $scan_flops]
set total 0
foreach inst $cells {
    if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} { incr total }
}
set lengths {}
set seen 0
set broken {}
set reset_nets [lmap port $reset_ports { [$block findBTerm $port] getNet }]
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
}
proc free_end {inst} {
    expr {[clock_root [[$inst findITerm CLK] getNet]] eq $::main_clock && [[$inst findITerm RESET_B] getNet] ni $::reset_nets}
}
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "$scan_in_port\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops {}
    set end ""
    while {$net ne "NULL"} {
        set load [load_of $net]
        if {$load eq ""} break
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $scan_out_gate} {
            set out [[$inst findITerm X] getNet]
            while {![llength [$out getBTerms]]} {
                set next ""
                foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { set next [[[$iterm getInst] findITerm X] getNet] } }
                if {$next eq "" || $next eq "NULL"} break
                set out $next
            }
            set end [$out getBTerms]
            break
        }
        if {$master in $scan_masters} { lappend flops $inst }
        set net [[$inst findITerm Q] getNet]
        if {[llength $flops] > $total} break
    }
    set ends [expr {[llength $end] == 1 && [[lindex $end 0] getName] eq "$scan_out_port\[$index\]"}]
    if {!$ends || ![llength $flops]} { lappend broken $index; continue }
    if {![free_end [lindex $flops 0]] || ![free_end [lindex $flops end]]} { lappend broken "$index (end on a synchronizer or an AXI register)" }
    lappend lengths [llength $flops]
    incr seen [llength $flops]
}
verdict [expr {![llength $broken] && [llength $lengths] == $scan_chains}] "$scan_chains chains from scan_in to scan_out (lengths $lengths; broken: $broken)"
verdict [expr {$seen == $total && $total > 0}] "every scan flop on a chain ($seen of $total)"
if {[llength $lengths]} {
    verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}] "chains of equal length"
}

# Top routing layer
set limits [read [open $::env(CHECK_LIMITS)]]
regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer
verdict [expr {$top_layer eq $limit_layer && [lindex [split $signal_layers -] end] eq $top_layer}] \
    "top routing layer $top_layer (limit $limit_layer, signals $signal_layers)"
set order [lmap layer [[[ord::get_db] getTech] getLayers] { if {[$layer getType] eq "ROUTING"} { $layer getName } else { continue } }]
set top_index [lsearch $order $top_layer]
set above 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { if {[lsearch $order [[$box getTechLayer] getName]] > $top_index} { incr above } }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [lsearch $order [[$box getTechLayer] getName]] > $top_index} { incr above }
            }
        }
    }
}
verdict [expr {$above == 0}] "no pin or supply shape above $top_layer ($above)"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
