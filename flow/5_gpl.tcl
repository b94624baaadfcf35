# Global placement

source flow/lib.tcl
load_stage $result_dir/4_pdn.odb

set_routing_layers -signal $signal_layers

# Synthesis buffers were chosen without places; repair puts them back where needed.
remove_buffers

# Capture registers at their memories
# A memory's read data arrives 9.5 ns after its clock at the slow corner, so
# its capture registers must sit at its pins. Their loads lie in the middle
# of the block, and without a region the placer drew some of them 900 um
# away. They go in a band in front of the macro's pin edge.
if {$wrapper_reach ne ""} {
    foreach macro [macros] {
        set box [$macro getBBox]
        set near [units $keepout_pins]
        set far [units [expr {$keepout_pins + $wrapper_reach}]]
        switch [$macro getOrient] {
            R0   { set band [list [$box xMin] [expr {[$box yMin] - $far}] [$box xMax] [expr {[$box yMin] - $near}]] }
            MX   { set band [list [$box xMin] [expr {[$box yMax] + $near}] [$box xMax] [expr {[$box yMax] + $far}]] }
            R270 { set band [list [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]] }
            default { error "no pin edge known for [$macro getName] at [$macro getOrient]" }
        }
        set wrapper [lindex [split [string map {\\ ""} [$macro getName]] .] 0]
        set region [odb::dbRegion_create [block] ${wrapper}_pins]
        odb::dbBox_create $region {*}$band
        set group [odb::dbGroup_create $region ${wrapper}_pins]
        set members 0
        foreach inst [[block] getInsts] {
            if {![string match $wrapper.$wrapper_cells [string map {\\ ""} [$inst getName]]]} continue
            $group addInst $inst
            incr members
        }
        if {!$members} { error "no cells of $wrapper found for its band" }
        puts [format "Wrapper %s: %d cells in %.0f..%.0f x %.0f..%.0f um" $wrapper $members \
            {*}[lmap value [list [lindex $band 0] [lindex $band 2] [lindex $band 1] [lindex $band 3]] { microns $value }]]
    }
}

global_placement -density $place_density -random_seed $place_seed

check_design 0
save_stage 5_gpl 1
