# Spare cells and the revision ties, fixed in place

source flow/lib.tcl
load_stage $result_dir/6_stitch.odb

set db [ord::get_db]

# Gated branches of core_clk
# A spare flop joins the gated clock of the register nearest its group, so
# that the tree builder balances it in that branch and it toggles only while
# the branch runs. On the ungated root the spare flops and the trunk out to
# them took 0.55 mW at idle, 3 points of the idle ratio and 2 of one line's.
set root [port_net $main_clock]
set registers {}
set queue [list $root]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set inst [$iterm getInst]
        set gated [$inst findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
            lappend queue [$gated getNet]
        } elseif {$net ne $root} {
            set box [$inst getBBox]
            lappend registers [list [microns [$box xCenter]] [microns [$box yCenter]] $net]
        }
    }
}
if {![llength $registers]} { error "no gated register of $main_clock" }
proc nearest_gated_clock {x y} {
    set best ""
    foreach register $::registers {
        lassign $register x_register y_register net
        set distance [expr {abs($x_register - $x) + abs($y_register - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    return [lindex $best 1]
}

lassign $tie_high high_master high_pin
lassign $spare_tie_low low_master low_pin
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]

# Revision ties
# Each bit's pair stands in one column of a block of two rows, so that a
# metal fix moves the bit's wire to the cell beside it. The block is fixed
# before legalization, so that it stays whole.
set revision {}
foreach inst [[block] getInsts] {
    if {[string match $revision_pattern [$inst getName]]
        && [[$inst getMaster] getName] in [list $high_master $low_master]} {
        lappend revision $inst
    }
}
if {[llength $revision] != $revision_cells} {
    error "[llength $revision] revision tie cells match $revision_pattern, $revision_cells expected"
}
set x_sum 0.0
set y_sum 0.0
set count 0
foreach inst [[block] getInsts] {
    if {![string match $revision_unit.* [$inst getName]] || $inst in $revision} continue
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + [$box xCenter]}]
    set y_sum [expr {$y_sum + [$box yCenter]}]
    incr count
}
if {!$count} { error "no cells of $revision_unit" }
set tie_lines {}
set block_width 0
foreach master [list $high_master $low_master] {
    set names [lmap inst $revision { expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]} }]
    lappend tie_lines [lmap name [lsort -dictionary $names] { [block] findInst $name }]
    set block_width [expr {max($block_width, [llength $names] * [[$db findMaster $master] getWidth])}]
}
if {[llength [lindex $tie_lines 0]] != [llength [lindex $tie_lines 1]]} { error "revision ties are not in pairs" }

set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set x_start [expr {round(($x_sum / $count - $block_width / 2) / $site_width) * $site_width}]
set y_centre [expr {$y_sum / $count}]
set rows {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x_start && $x_start + $block_width <= [$box xMax]} { lappend rows [list [$box yMin] $row] }
}
set rows [lsort -integer -index 0 $rows]
set best ""
for {set index 0} {$index + 1 < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] y row
    if {[lindex $rows $index+1 0] != $y + [units $row_height]} continue
    set distance [expr {abs($y + [units $row_height] - $y_centre)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
}
if {$best eq ""} { error "no two rows for the revision ties" }
foreach line {0 1} {
    lassign [lindex $rows [expr {[lindex $best 1] + $line}]] y row
    set x $x_start
    foreach inst [lindex $tie_lines $line] {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}
puts [format "Revision ties: %d in two rows at (%.2f, %.2f) um" [llength $revision] [microns $x_start] \
    [microns [lindex $rows [lindex $best 1] 0]]]

# Blocks of rows
# Rows of the same extent that follow each other make one block, so that the
# channel, the gap and the column beside the notch each get tiles of their own.
set segments {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
}
set open {}
set areas {}
foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment yl xl xh yh
    set key [list $xl $xh]
    if {[dict exists $open $key] && [lindex [dict get $open $key] 1] == $yl} {
        dict set open $key [list [lindex [dict get $open $key] 0] $yh]
        continue
    }
    if {[dict exists $open $key]} { lappend areas [list {*}$key {*}[dict get $open $key]] }
    dict set open $key [list $yl $yh]
}
dict for {key span} $open { lappend areas [list {*}$key {*}$span] }

# Tile centres
lassign $spare_pitch pitch_x pitch_y
set centres {}
foreach area [lsort -integer -index 2 $areas] {
    lassign $area xl xh yl yh
    set width [microns [expr {$xh - $xl}]]
    set height [microns [expr {$yh - $yl}]]
    set columns [expr {int(ceil($width / $pitch_x - 1e-6))}]
    set lines [expr {int(ceil($height / $pitch_y - 1e-6))}]
    set tile_x [expr {$width / $columns}]
    set tile_y [expr {$height / $lines}]
    puts [format "Spares: rows %.1f..%.1f x %.1f..%.1f um, %d x %d tiles of %.0f x %.0f um, farthest point %.0f um" \
        [microns $xl] [microns $xh] [microns $yl] [microns $yh] $columns $lines $tile_x $tile_y \
        [expr {($tile_x + $tile_y) / 2}]]
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list [expr {[microns $xl] + ($column + 0.5) * $tile_x}] \
                [expr {[microns $yl] + ($line + 0.5) * $tile_y}]]
        }
    }
}

# Groups
# Each group stands at its tile's centre in three rows, the widest cells in
# the middle, until legalization. Inputs are tied low, the flops' reset high,
# and outputs stay open.
set members {}
dict for {name count} $spare_group {
    set master [$db findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list [microns [$master getWidth]] $master [string map {sg13g2_ ""} $name]_$index]
    }
}
set order {1 0 2}
set widths {0.0 0.0 0.0}
set layout {}
foreach member [lsort -real -decreasing -index 0 $members] {
    set line [lindex [lsort -real -index 1 [lmap line $order { list $line [lindex $widths $line] }]] 0 0]
    lappend layout [list $line [lindex $widths $line] {*}[lrange $member 1 2]]
    lset widths $line [expr {[lindex $widths $line] + [lindex $member 0]}]
}
set spares {}
set flops {}
set ties {}
set tie_nets {}
proc place_near {inst x y} {
    $inst setLocation [units $x] [units $y]
    $inst setPlacementStatus PLACED
}

set group 0
foreach centre $centres {
    lassign $centre x_centre y_centre
    set tied {low {} high {}}
    set clock_net [nearest_gated_clock $x_centre $y_centre]
    foreach member $layout {
        lassign $member line offset master suffix
        set inst [odb::dbInst_create [block] $master spare_${group}_$suffix]
        place_near $inst [expr {$x_centre - [lindex $widths $line] / 2 + $offset}] \
            [expr {$y_centre + ($line - 1.5) * $row_height}]
        lappend spares $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                $iterm connect $clock_net
                lappend flops $inst
            } else {
                dict lappend tied [expr {$pin in $spare_high_pins ? "high" : "low"}] $iterm
            }
        }
    }

    foreach level {low high} {
        set master [$db findMaster [set ${level}_master]]
        set pins [dict get $tied $level]
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
            set name spare_${group}_tie${level}_[expr {$first / $spare_tie_fanout}]
            set tie [odb::dbInst_create [block] $master $name]
            set net [odb::dbNet_create [block] ${name}_net]
            [$tie findITerm [set ${level}_pin]] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
            place_near $tie [expr {$x_centre + [lindex $widths 1] / 2}] [expr {$y_centre - 0.5 * $row_height}]
            lappend ties $tie
            lappend tie_nets $net
        }
    }
    incr group
}

connect_supplies

# Legal places for the spares, then fixed
# Only the cells where a group lands move with it. The others are held where
# global placement left them, so that repair and detailed placement start
# from nearly the same placement as without spares.
set held {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [microns [$box xCenter]]
    set y [microns [$box yCenter]]
    set near 0
    foreach centre $centres {
        if {abs($x - [lindex $centre 0]) < $spare_clearing && abs($y - [lindex $centre 1]) < $spare_clearing} {
            set near 1
            break
        }
    }
    if {$near} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
detailed_placement -max_displacement $max_displacement
foreach inst $held { $inst setPlacementStatus PLACED }

set farthest 0.0
foreach inst [concat $spares $ties] {
    regexp {^spare_(\d+)_} [$inst getName] -> index
    lassign [lindex $centres $index] x_centre y_centre
    set box [$inst getBBox]
    set farthest [expr {max($farthest, abs([microns [$box xCenter]] - $x_centre) + abs([microns [$box yCenter]] - $y_centre))}]
}
puts [format "Spares: every cell within %.1f um of its tile's centre" $farthest]

# The flops are kept from repairs only once they are on the clock tree,
# since the tree builder stops at a dont_touch sink.
set area 0.0
foreach inst [concat $spares $ties] {
    $inst setPlacementStatus FIRM
    if {$inst ni $flops} { $inst setDoNotTouch 1 }
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach net $tie_nets { $net setDoNotTouch 1 }

set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Spares: %d groups, %d cells (%d flops) and %d tie cells, %.0f um2, %.2f%% of the other cells' %.0f um2" \
    [llength $centres] [llength $spares] [llength $flops] [llength $ties] $area [expr {100 * $area / $cell_area}] $cell_area]

check_design 0
save_stage 7_spares
