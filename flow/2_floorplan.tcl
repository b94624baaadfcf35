# Floorplan: L-shaped outline, macros, keep-outs and pins

source flow/lib.tcl
read_libraries
read_verilog $result_dir/1_synth.v
link_design $design
read_constraints

# Revision ties
# Repair joins tie cells whose loads lie close together, which would merge the
# bits of the revision field. Both cells of every bit and their nets are kept,
# so that a metal fix can move each bit on its own.
set revision_ties [get_cells -hierarchical *revision_bits*]
if {[llength $revision_ties] != 16} { error "[llength $revision_ties] revision tie cells, not 16" }
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties -filter "direction == output"]]

# Standard-cell area once the flops are scan flops
set db [ord::get_db]
set area 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_flops [$master getName]]} {
        set master [$db findMaster [dict get $scan_flops [$master getName]]]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Macro sizes
set bank_list [banks]
set table [class_table]
set bank_width [microns [[[lindex $bank_list 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $bank_list 0] getMaster] getHeight]]
set table_width [microns [[$table getMaster] getWidth]]
set table_height [microns [[$table getMaster] getHeight]]
set macro_area [expr {5 * $bank_width * $bank_height + $table_width * $table_height}]
set site_object [[lindex [$db getLibs] 0] findSite $site]
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Outline
# The west half holds two banks on each long edge with the channel between.
# Bank 4 stands on the south edge east of the pin gap. With table_place
# "south" the class table stands beside it and the two set the core's width;
# with "east_end" the table stands on end at the east end of the south edge,
# and the notch and the west half set the width.
set half_width [expr {2 * $bank_width + $macro_spacing}]
lassign $notch_size notch_width notch_height
switch $table_place {
    south    { set core_width [snap [expr {2 * $half_width + $pin_gap}] $site_width] }
    east_end { set core_width [snap [expr {$half_width + $notch_clearance + $notch_width}] $site_width] }
    default  { error "table_place is south or east_end, not $table_place" }
}
set core_height [snap [expr {2 * $bank_height + $channel_west}] $row_height]
# The notch was sized at RTL freeze and keeps its size, so that the chip keeps
# the transform engine's place. Its west edge stays clear of the west half.
set channel_east [expr {$core_height - $notch_height - $bank_height}]
if {$channel_east < $least_channel_east} { error "the fixed notch leaves [format %.1f $channel_east] um above bank 4" }
set clearance [expr {$core_width - $notch_width - $half_width}]
if {$clearance < $notch_clearance - 1e-6} { error "the notch comes within [format %.1f $clearance] um of the west half" }
set east_room [expr {$core_width - $half_width - $pin_gap - $bank_width - $macro_spacing}]
set table_room [expr {$table_place eq "south" ? $table_width : $table_height}]
if {$east_room < $table_room - 1e-6} { error "bank 4 and the class table don't fit east of the pin gap" }
if {$table_place eq "east_end" && $core_height - $notch_height - $table_width < $least_channel_east} {
    error "the class table on end comes within $least_channel_east um of the notch"
}
set start_utilization [expr {$area / ($core_width * $core_height - $macro_area - $notch_width * $notch_height)}]
puts [format "Floorplan: the cells take %.1f%% of the free core at the start" [expr {100 * $start_utilization}]]
lassign $utilization_band least most
if {$start_utilization < $least || $start_utilization > $most} { error "utilization at the start is outside $utilization_band" }

# The core starts on the site grid, so that rows end exactly at the notch.
set x0 [snap $core_margin $site_width]
set y0 [snap $core_margin $row_height]
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set notch_x [expr {$x1 - $notch_width}]
set notch_y [expr {$y1 - $notch_height}]
set die_x [expr {$x1 + $x0}]
set die_y [expr {$y1 + $y0}]
set corner_x [expr {$notch_x + $x0}]
set corner_y [expr {$notch_y + $y0}]
set core_outline [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1]
set die_outline [list 0 0 $die_x 0 $die_x $corner_y $corner_x $corner_y $corner_x $die_y 0 $die_y]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site

puts [format "Floorplan: cells %.0f um2, core %.1f x %.1f um, notch %.1f x %.1f um" \
    $area $core_width $core_height $notch_width $notch_height]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
# R0 puts a macro's pins on its south edge, MX on its north edge and R270 on
# its west edge (R90 would put them on its east edge). The place is the
# lower left corner of the turned macro.
proc place {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [units $x] [units $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [units $x] - [$box xMin]}] [expr {2 * [units $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}
set north [expr {$y1 - $bank_height}]
set second [expr {$x0 + $bank_width + $macro_spacing}]
place [lindex $bank_list 0] $x0 $north R0
place [lindex $bank_list 1] $second $north R0
place [lindex $bank_list 2] $x0 $y0 MX
place [lindex $bank_list 3] $second $y0 MX
set east [expr {$x0 + $half_width + $pin_gap}]
place [lindex $bank_list 4] $east $y0 MX
# On end (R270) the table's pins face west, towards the marker.
if {$table_place eq "south"} {
    place $table [expr {$east + $bank_width + $macro_spacing}] $y0 MX
} else {
    place $table [expr {$x1 - $table_height}] $y0 R270
}
foreach inst [macros] {
    set box [$inst getBBox]
    if {[$box xMin] < [units $x0] - 1 || [$box xMax] > [units $x1] + 1 || [$box yMin] < [units $y0] - 1 || [$box yMax] > [units $y1] + 1} {
        error "[$inst getName] lies outside the core"
    }
}

# Keep-outs on every side, set apart for the pin side
proc keepout {inst} {
    global keepout_blind keepout_pins
    set box [$inst getBBox]
    set pins [dict get {R0 south MX north R270 west R90 east} [$inst getOrient]]
    foreach side {west east south north} {
        set depth [units [expr {$side eq $pins ? $keepout_pins : $keepout_blind}]]
        set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
        switch $side {
            west  { set xh $xl; set xl [expr {$xl - $depth}] }
            east  { set xl $xh; set xh [expr {$xh + $depth}] }
            south { set yh $yl; set yl [expr {$yl - $depth}] }
            north { set yl $yh; set yh [expr {$yh + $depth}] }
        }
        set core [[block] getCoreArea]
        set xl [expr {max($xl, [$core xMin])}]; set xh [expr {min($xh, [$core xMax])}]
        set yl [expr {max($yl, [$core yMin])}]; set yh [expr {min($yh, [$core yMax])}]
        if {$xl < $xh && $yl < $yh} { odb::dbBlockage_create [block] $xl $yl $xh $yh }
    }
}
foreach inst [macros] { keepout $inst }
cut_rows -halo_width_x $keepout_blind -halo_width_y $keepout_pins -row_min_width [expr {$macro_spacing + 1}]

# Mouth of the south pin gap
# The channel's read buses, the BIST nets and the nets of the pin logic all
# turn into the gap past the pin-edge corners of bank3 and bank4, so global
# placement is kept out of that area. The blockage is soft: legalization and
# repair may still put cells there.
set bank3 [[lindex $bank_list 3] getBBox]
set bank4 [[lindex $bank_list 4] getBBox]
set mouth [odb::dbBlockage_create [block] \
    [expr {[$bank3 xMax] - [units $mouth_reach]}] [expr {[$bank3 yMax] - [units $mouth_reach]}] \
    [expr {[$bank4 xMin] + [units $mouth_reach]}] [expr {[$bank3 yMax] + [units $mouth_rise]}]]
$mouth setSoft

# Pins
proc ports_of {pattern} {
    set names {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# Spreads names evenly along a stretch of an edge, alternating the layers.
# Pins on the notch's inner edges are drawn inside the die by hand, since the
# pin placer moves pins only to the outer edges. The router counts the notch
# as an obstruction, and a pin that touches it is a short, so each such pin
# stops one spacing of its layer short of the notch's edge. No metal of the
# block can lie in that strip, so a chip-level wire along the pin's track
# still reaches the pin from the notch.
proc spread {names layers edge from to at {inner 0}} {
    global pin_pitch_tracks
    set count [llength $names]
    if {!$count} return
    set step [expr {($to - $from) / $count}]
    set least [expr {$pin_pitch_tracks * 0.48 / [llength $layers]}]
    if {$step < $least} { error "[llength $names] pins don't fit in [expr {$to - $from}] um of the $edge edge" }
    set tech [[ord::get_db] getTech]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        if {$inner} {
            set across [expr {$at - [microns [[$tech findLayer $layer] getSpacing]] - 0.5}]
        }
        if {$inner && $edge eq "east"} {
            set along [expr {round($along / 0.42) * 0.42}]
            place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size {1.0 0.2}
        } elseif {$inner} {
            set along [expr {round($along / 0.48) * 0.48}]
            place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size {0.2 1.0}
        } else {
            if {$edge in {west east}} { set location [list $at $along] } else { set location [list $along $at] }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        }
        incr index
    }
}

set groups {}
foreach {pattern edge} $pin_groups { dict lappend groups $edge {*}[ports_of $pattern] }

set bank2 [[lindex $bank_list 2] getBBox]
set bank0 [[lindex $bank_list 0] getBBox]
set east_top [microns [expr {max([$bank4 yMax], [[$table getBBox] yMax])}]]
set margin 20.0

spread [dict get $groups west] $pin_layers_horizontal west \
    [expr {[microns [$bank2 yMax]] + $margin}] [expr {[microns [$bank0 yMin]] - $margin}] 0
spread [dict get $groups east] $pin_layers_horizontal east \
    [expr {$east_top + $margin}] [expr {$notch_y - $margin}] $die_x
spread [dict get $groups south] $pin_layers_vertical south \
    [expr {[microns [$bank3 xMax]] + $keepout_blind + $margin}] [expr {[microns [$bank4 xMin]] - $keepout_blind - $margin}] 0

# Replica pins share the notch's two inner edges from the inner corner out.
set replica [dict get $groups notch]
set half [expr {[llength $replica] / 2}]
set reach [expr {[llength $replica] * 0.5 + $margin}]
spread [lrange $replica 0 [expr {$half - 1}]] $pin_layers_horizontal east \
    [expr {$corner_y + $margin}] [expr {$corner_y + $reach}] $corner_x 1
spread [lrange $replica $half end] $pin_layers_vertical north \
    [expr {$corner_x + $margin}] [expr {$corner_x + $reach}] $corner_y 1

# Nothing of the block in the notch
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] > [units $notch_x] && [$box yMax] > [units $notch_y]} { error "row [$row getName] enters the notch" }
}

save_stage 2_floorplan
