# Flow's timing figures of a final layout on its own corner parasitics, or,
# with CORRELATION_SPEF set to CORNER=FILE pairs, on another extraction's
# files (sign-off's), so that a slack difference can be split between the
# extraction and the timer

source flow/lib.tcl
source flow/scenes.tcl
set figures_file $::env(CORRELATION_FIGURES)
file delete $figures_file

load_scenes $result_dir/final.odb 1 1
if {[info exists ::env(CORRELATION_SPEF)] && $::env(CORRELATION_SPEF) ne ""} {
    set given {}
    foreach pair $::env(CORRELATION_SPEF) {
        if {![regexp {^(\w+)=(.+)$} $pair -> corner file]} { error "CORRELATION_SPEF: $pair is not CORNER=FILE" }
        dict set given $corner $file
    }
    dict for {scene corner} $::scene_corners {
        if {![dict exists $given $corner]} { error "CORRELATION_SPEF gives no file for corner $corner" }
        set file [dict get $given $corner]
        if {![file readable $file]} { error "CORRELATION_SPEF: cannot read $file" }
        read_spef -corner $scene $file
    }
} else {
    read_corner_parasitics final
}

# Every net with a load must have parasitics. Spare cells' outputs drive
# nothing and have none.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found [0-9]+} $text] != 2} { error "cannot read report_parasitic_annotation" }
set bare 0
foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [string match "Found *" $line]} continue
    set name [string map {[ \\[ ] \\]} [string trim $line]]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "unannotated driver [string trim $line] is not in the design" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} { incr bare }
}
if {$bare} { error "$bare loaded nets have no parasitics" }

set figures {}
foreach corner {slow fast} {
    set scene [sta::find_scene [lindex $mode_constraints 0]_$corner]
    lappend figures setup_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    lappend figures hold_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
}
set typical_scene [lindex $mode_constraints 0]_[lindex $typical_views 0]
lassign [clock_leaves_over $typical_scene $eco_clock_slew] worst_slew leaves
lappend figures clock_slew_typ [expr {$worst_slew * 1000.0}]

set handle [open $figures_file w]
foreach {name value} $figures {
    puts $handle [format "%s %.4f" $name $value]
    puts [format "correlation: %s %.4f" $name $value]
}
close $handle
