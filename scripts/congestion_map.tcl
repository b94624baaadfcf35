# Gcell usage of the first global route, by routing layer

# The flow's procs keep their reports under RESULT_DIR.
set output_dir $::env(CONGESTION_DIR)
set ::env(RESULT_DIR) $output_dir
source flow/lib.tcl

# Design
read_db $::env(CONGESTION_ODB)
foreach lib $liberty_files { read_liberty $lib }
read_constraints

# Global route as in the flow
# Overflow left after the route would stop global_route, and the map is
# wanted most in exactly that case, so congestion is allowed.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose -allow_congestion

# Layers of the signal range
set tech [ord::get_db_tech]
lassign [lmap name [split $signal_layers -] { [$tech findLayer $name] getRoutingLevel }] lowest highest
set layers {}
for {set level $lowest} {$level <= $highest} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

# Usage of every gcell by layer
# The router draws no pictures, so it writes its gcell figures and
# scripts/congestion_picture.py draws them.
set grid [[block] getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set csv [open $output_dir/congestion.csv w]
puts $csv "layer,x_um,y_um,width_um,height_um,capacity,usage"
set rows 0
foreach layer $layers {
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [lindex $xs $i]
        set width [expr {[lindex $xs [expr {$i + 1}]] - $x}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [lindex $ys $j]
            set height [expr {[lindex $ys [expr {$j + 1}]] - $y}]
            puts $csv [format "%s,%.2f,%.2f,%.2f,%.2f,%d,%d" [$layer getName] [microns $x] [microns $y] \
                [microns $width] [microns $height] [expr {round([$grid getCapacity $layer $i $j])}] [expr {round([$grid getUsage $layer $i $j])}]]
            incr rows
        }
    }
}
close $csv
if {!$rows} { error "no gcells in the routing grid" }
puts "Congestion: $rows gcells over [llength $layers] layers in $output_dir/congestion.csv"
