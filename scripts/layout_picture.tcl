# Picture of the routed design for the documents

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
    [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
save_image -area $area -width 800 $::env(PICTURE_PNG)

# Boxes to mark
# The picture script cannot highlight without a window, so the spare groups,
# the spares that a metal fix used (PICTURE_USED) and the revision ties go to
# a list that the marking step draws.
set groups {}
set revision {}
set used {}
set used_names {}
if {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""} {
    set stream [open $::env(PICTURE_USED)]
    foreach line [split [read $stream] \n] {
        set name [string trim [lindex [split $line #] 0]]
        if {$name ne ""} { dict set used_names $name 1 }
    }
    close $stream
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $used_names [string map {\\ {}} $name]]} {
        lappend used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[regexp {^spare_(\d+)_} $name -> group]} {
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] x0 y0 x1 y1
            set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set groups $group $corners
    } elseif {[string match $revision_pattern $name]} {
        if {[llength $revision]} {
            lassign $revision x0 y0 x1 y1
            set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        set revision $corners
    }
}
set stream [open $::env(PICTURE_MARKS) w]
puts $stream "area $area"
dict for {group corners} $groups {
    puts $stream "spare [lmap value $corners { expr {$value / $scale} }]"
}
foreach corners $used {
    puts $stream "used [lmap value $corners { expr {$value / $scale} }]"
}
if {[llength $revision]} { puts $stream "revision [lmap value $revision { expr {$value / $scale} }]" }
close $stream
puts "Marks: [dict size $groups] spare groups, [llength $used] used spares, [expr {[llength $revision] ? 1 : 0}] revision block"
