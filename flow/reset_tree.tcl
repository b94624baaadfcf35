# Buffer trees of the asynchronous resets

proc repeater {inst} {
    global reset_repeaters
    set master [[$inst getMaster] getName]
    foreach pattern $reset_repeaters {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] drives nothing"
}

proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# The net at the driver of every net that reaches a RESET_B pin, traced back
# through repeaters. Tie cells hold the pins of flops without reset high and
# are left out.
proc reset_roots {} {
    set roots {}
    foreach net [[block] getNets] {
        set reset 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} { set reset 1 }
        }
        if {!$reset} continue
        set driver [net_driver $net]
        while {$driver ne "" && [repeater [$driver getInst]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set driver [net_driver $net]
        }
        if {$driver eq ""} { error "reset net [$net getName] has no driving cell" }
        set inputs 0
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { incr inputs }
        }
        if {$inputs} { dict set roots [$net getName] $net }
    }
    return [lmap name [lsort [dict keys $roots]] { dict get $roots $name }]
}

# Loads of a net below its repeaters, each with the number of repeaters on
# its way, and the repeaters themselves
proc reset_fanout {net {depth 0}} {
    set sinks {}
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater $inst]} {
            lappend repeaters $inst
            lassign [reset_fanout [output_net $inst] [expr {$depth + 1}]] below more
            lappend sinks {*}$below
            lappend repeaters {*}$more
        } else {
            lappend sinks [list $iterm $depth]
        }
    }
    return [list $sinks $repeaters]
}

# Each net of a tree with its driver and loads, one line a net
proc reset_listing {net} {
    set driver [net_driver $net]
    set loads [lsort [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [iterm_name $iterm] : [continue]} }]]
    set lines [list "[$net getName] [iterm_name $driver] [[[$driver getInst] getMaster] getName] $loads"]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
            lappend lines {*}[reset_listing [output_net [$iterm getInst]]]
        }
    }
    return $lines
}

# Groups of at most size nodes by place: the nodes are cut in two across
# their longer side, again and again, in proportion to the groups on each
# side. A group whose members lie further than reach from its centre is cut
# once more.
proc reset_groups {nodes count size reach} {
    if {$count == 1} {
        if {[llength $nodes] == 1 || [group_reach $nodes] <= $reach} { return [list $nodes] }
        set count 2
    }
    set xs [lmap node $nodes { lindex $node 0 }]
    set ys [lmap node $nodes { lindex $node 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set nodes [lsort -integer -index $axis $nodes]
    set first [expr {$count / 2}]
    set second [expr {$count - $first}]
    set total [llength $nodes]
    set cut [expr {round(double($total) * $first / $count)}]
    set cut [expr {min(max($cut, $total - $size * $second), $size * $first)}]
    concat [reset_groups [lrange $nodes 0 $cut-1] $first $size $reach] \
        [reset_groups [lrange $nodes $cut end] $second $size $reach]
}

# The nearest point in the rows, so that no buffer is put on a macro
proc nearest_place {x y} {
    set best ""
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set row_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row_x $row_y] }
        if {$distance == 0} break
    }
    return [lrange $best 1 2]
}

proc in_rows {x y} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

# A point at a distance along the path from the first point over the corner
# to the last
proc path_point {x0 y0 xc yc x1 y1 distance} {
    set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
    if {$distance > $first} {
        lassign [list $xc $yc $x1 $y1 [expr {$distance - $first}]] x0 y0 xc yc distance
    }
    set length [expr {max(1, abs($xc - $x0) + abs($yc - $y0))}]
    list [expr {round($x0 + ($xc - $x0) * double($distance) / $length)}] \
        [expr {round($y0 + ($yc - $y0) * double($distance) / $length)}]
}

# The trunk from a driver to the top of its tree runs up or down first, or
# across first, whichever keeps more of it over the rows: a wire over a
# macro has to go round it.
proc trunk_corner {x0 y0 x1 y1} {
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set step [units 10.0]
    set best ""
    foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
        set over 0
        for {set distance 0} {$distance <= $span} {incr distance $step} {
            incr over [in_rows {*}[path_point $x0 $y0 {*}$corner $x1 $y1 $distance]]
        }
        if {$best eq "" || $over > [lindex $best 0]} { set best [list $over {*}$corner] }
    }
    return [lrange $best 1 2]
}

proc group_centre {group} {
    set x [expr {[tcl::mathop::+ {*}[lmap node $group { lindex $node 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]] / [llength $group]}]
    nearest_place $x $y
}

proc group_reach {group} {
    lassign [group_centre $group] x y
    microns [tcl::mathfunc::max {*}[lmap node $group { expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)} }]]
}

proc pin_node {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "[iterm_name $iterm] has no place" }
    return [list $x $y [sta::find_pin [iterm_name $iterm]]]
}

# Length of a rectilinear spanning tree over the pins of a net, close to that
# of its Steiner tree
proc wire_length {net} {
    set points [lmap iterm [$net getITerms] { lrange [$iterm getAvgXY] 1 2 }]
    set reached [list [lindex $points 0]]
    set distances [lmap point [lrange $points 1 end] { list Inf {*}$point }]
    set length 0
    while {[llength $distances]} {
        lassign [lindex $reached end] x y
        set distances [lmap entry $distances {
            lassign $entry distance px py
            list [expr {min($distance, abs($px - $x) + abs($py - $y))}] $px $py
        }]
        set distances [lsort -real -index 0 $distances]
        set length [expr {$length + [lindex $distances 0 0]}]
        lappend reached [lrange [lindex $distances 0] 1 2]
        set distances [lrange $distances 1 end]
    }
    return [microns $length]
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [get_property [sta::find_pin [iterm_name $iterm]] slew_max])}]
    }
    return $worst
}

# The tree of one reset: groups of loads, one buffer at each group's centre,
# level by level up to one buffer at the top, and repeaters from beside the
# driver out to the top. Each level then takes the smallest buffer that keeps
# the slew at its loads within the target and drives no more wire than its
# size allows. Returns the driver's net.
proc build_reset_tree {net name} {
    global reset_group_size reset_buffers reset_reach reset_slew
    set driver [net_driver $net]
    set repeaters [lindex [reset_fanout $net] 1]
    if {[llength $repeaters]} { remove_buffers {*}[lmap inst $repeaters { $inst getName }] }
    set net [$driver getNet]

    set nodes [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [pin_node $iterm] : [continue]} }]
    set sink_count [llength $nodes]
    set levels {}
    set level 0
    while {$level == 0 || [llength $nodes] > 1} {
        incr level
        set count [expr {([llength $nodes] + $reset_group_size - 1) / $reset_group_size}]
        set groups [reset_groups $nodes $count $reset_group_size $reset_reach]
        if {[llength $groups] == [llength $nodes]} {
            set groups [reset_groups $nodes $count $reset_group_size Inf]
        }
        set next {}
        foreach group $groups {
            lassign [group_centre $group] x y
            set buffer [insert_buffer -buffer_cell [lindex $reset_buffers 0] \
                -load_pins [lmap node $group { lindex $node 2 }] -location [list [microns $x] [microns $y]] \
                -buffer_name ${name}_level${level}_ -net_name ${name}_level${level}_]
            set inst [[block] findInst [get_name $buffer]]
            dict lappend levels $level $inst
            lappend next [pin_node [$inst findITerm A]]
        }
        set nodes $next
    }

    lassign [lindex $nodes 0] top_x top_y top_pin
    lassign [lrange [$driver getAvgXY] 1 2] root_x root_y
    set corner [trunk_corner $root_x $root_y $top_x $top_y]
    set span [expr {abs($top_x - $root_x) + abs($top_y - $root_y)}]
    set repeats [expr {max(1, int(ceil([microns $span] / $reset_reach)))}]
    for {set index $repeats} {$index > 0} {incr index -1} {
        lassign [nearest_place {*}[path_point $root_x $root_y {*}$corner $top_x $top_y \
            [expr {round(double($span) * ($index - 1) / $repeats)}]]] x y
        set buffer [insert_buffer -buffer_cell [lindex $reset_buffers 0] -load_pins [list $top_pin] \
            -location [list [microns $x] [microns $y]] -buffer_name ${name}_trunk_ -net_name ${name}_trunk_]
        set inst [[block] findInst [get_name $buffer]]
        dict lappend levels trunk $inst
        set top_pin [sta::find_pin [iterm_name [$inst findITerm A]]]
    }

    estimate_parasitics -placement
    set sizes {}
    dict for {level insts} $levels {
        foreach {cell reach} $reset_buffers {
            foreach inst $insts { replace_cell [$inst getName] $cell }
            set slew [tcl::mathfunc::max {*}[lmap inst $insts { worst_load_slew $inst }]]
            set wire [tcl::mathfunc::max {*}[lmap inst $insts { wire_length [output_net $inst] }]]
            if {$slew <= $reset_slew && $wire <= $reach} break
        }
        lappend sizes [format "%s %d x %s %.3f ns %.0f um" $level [llength $insts] $cell $slew $wire]
    }

    # Repairs would string the loads along buffer chains again, so the tree's
    # buffers and nets are kept as they are.
    $net setDoNotTouch 1
    dict for {level insts} $levels {
        foreach inst $insts {
            $inst setDoNotTouch 1
            [output_net $inst] setDoNotTouch 1
        }
    }
    puts "Reset tree $name: $sink_count sinks from [[$driver getInst] getName], [llength $repeaters] repeaters removed"
    foreach line $sizes { puts "Reset tree $name: level $line" }
    return $net
}
