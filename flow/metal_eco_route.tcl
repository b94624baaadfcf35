# Routing of the metal fix's touched nets, in a scratch design
# The detailed router moves untouched wires aside to make room, even under
# dont_touch. Here every other net's wire is turned into fixed special
# wiring, so that only the touched nets are routed, below the held layers.
# Their wires then go back into the fix's DEF.

source flow/settings.tcl
source flow/eco_settings.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $result_dir/metal_eco_edit.def

set touched {}
set handle [open $result_dir/eco_nets.txt]
foreach name [split [string trim [read $handle]] \n] { dict set touched $name 1 }
close $handle

# Pins that changed nets, and room around them for the router to reach
# them. An untouched wire in that room stays movable, unless it has a shape
# on a held layer or belongs to a clock.
set windows {}
set margin [expr {round($eco_pin_room * [[ord::get_db_block] getDbUnitsPerMicron])}]
set handle [open $result_dir/eco_pins.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name pin
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
close $handle
proc overlaps {xl yl xh yh} {
    foreach window $::windows {
        lassign $window wxl wyl wxh wyh
        if {$xl <= $wxh && $xh >= $wxl && $yl <= $wyh && $yh >= $wyl} { return 1 }
    }
    return 0
}

# Untouched wires as fixed shapes
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set routed {}
set movable {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]]} {
        if {$wire ne "NULL"} { error "touched net [$net getName] still has a wire" }
        lappend routed $net
        continue
    }
    if {$wire eq "NULL"} continue
    # Wires keep close to their pins' box, so that box with some slack picks
    # the nets to look at shape by shape.
    set box [$net getTermBBox]
    set slack [expr {round($eco_wire_detour * [[ord::get_db_block] getDbUnitsPerMicron])}]
    if {[overlaps [expr {[$box xMin] - $slack}] [expr {[$box yMin] - $slack}] \
            [expr {[$box xMax] + $slack}] [expr {[$box yMax] + $slack}]]} {
        set near 0
        set high 0
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer in $eco_held_layers} { set high 1 }
            if {[overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { set near 1 }
        }
        if {$near && !$high && [$net getSigType] ne "CLOCK"} {
            lappend movable [$net getName]
            continue
        }
    }
    set special [odb::dbSWire_create $net FIXED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held as fixed shapes, [llength $movable] movable, [llength $routed] to route"
set file [open $result_dir/eco_movable.txt w]
foreach name $movable { puts $file $name }
close $file
if {[llength $routed] != [dict size $touched]} {
    error "[dict size $touched] touched nets listed, [llength $routed] found"
}

set_routing_layers -signal $eco_signal_layers -clock $eco_clock_layers
foreach {layer adjustment} $layer_adjustments {
    if {$layer in $eco_held_layers} continue
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/metal_eco_congestion.rpt -verbose
detailed_route -output_drc $report_dir/metal_eco_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $eco_top_layer -verbose 1
check_antennas -report_file $report_dir/metal_eco_antennas.rpt

# Only the routed and movable nets' wires are taken from here, so the held
# shapes go before the DEF is written (some could not be written as special
# wiring).
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net destroySWires
        $net clearSpecial
    }
}
write_def $result_dir/metal_eco_routed.def
