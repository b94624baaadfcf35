# Pins, obstructions and outline of the block's abstract as the chip reads it (run by openroad)

source flow/settings.tcl
set work $::env(VIEW_WORK)
file mkdir $work

read_lef $tech_lef
read_lef $::env(VIEW_LEF)
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} { error "$::env(VIEW_LEF) has no macro $design" }

set stream [open $work/lef.txt w]
puts $stream "units [[$db getTech] getDbUnitsPerMicron]"
puts $stream "top_layer $top_layer"
puts $stream "pin_layers vertical $pin_layers_vertical"
puts $stream "pin_layers horizontal $pin_layers_horizontal"
foreach {pattern edge} $pin_groups { puts $stream "pin_group $pattern $edge" }
foreach layer [[$db getTech] getLayers] {
    puts $stream "layer [$layer getName] [$layer getType] [$layer getDirection]"
}

puts $stream "macro [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            puts $stream "pin [$term getName] [$term getSigType] [$term getIoType] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
    puts $stream "obstruction $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach polygon [$master getPolygonObstructions] {
    set points [[$polygon getPolygon] getPoints]
    set coordinates {}
    for {set index 0} {$index < [$points size]} {incr index} {
        lappend coordinates [[$points get $index] getX] [[$points get $index] getY]
    }
    puts $stream "polygon [[$polygon getTechLayer] getName] [join $coordinates]"
}
puts $stream "end"
close $stream
