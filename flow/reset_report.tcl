# Figures of each reset tree on a routed design with its extracted wires

source flow/lib.tcl
source flow/scenes.tcl
source flow/reset_tree.tcl
load_scenes $::env(RESET_DB) 1
read_corner_spef $::env(RESET_SPEF)

# Late rising arrival at a pin over all launching edges, from report_arrival
proc late_rise {pin scene} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set late ""
    foreach line [split $text "\n"] {
        if {![regexp {^\(\S+ [\^v]\) r \S+:(\S+) f} $line -> time] || $time eq "---"} continue
        if {$late eq "" || $time > $late} { set late $time }
    }
    if {$late eq ""} { error "no rising arrival at [get_full_name $pin] in $scene" }
    return $late
}

proc worst_slack {pins scene side} {
    set ends [find_timing_paths -to $pins -path_delay $side -scenes $scene -group_path_count 1]
    if {![llength $ends]} {
        error "no [expr {$side eq "max" ? "recovery" : "removal"}] path to the reset pins in $scene"
    }
    tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]
}

proc spread {values} {
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    list $least $most [expr {$most - $least}]
}

set figures [open $::env(RESET_FIGURES) w]
set listings {}
foreach net [reset_roots] {
    set root [[net_driver $net] getInst]
    set tree [$root getName]
    lassign [reset_fanout $net] sinks repeaters
    set resets [lmap entry $sinks {
        expr {[[[lindex $entry 0] getMTerm] getName] eq "RESET_B" ? $entry : [continue]}
    }]
    set depths [lmap entry $resets { lindex $entry 1 }]
    set values [list cell [[$root getMaster] getName] sinks [llength $resets] buffers [llength $repeaters] \
        depth_least [tcl::mathfunc::min {*}$depths] depth_most [tcl::mathfunc::max {*}$depths]]

    # Release of each register against its own clock pin, late against late
    set pins [lmap entry $resets { sta::find_pin [iterm_name [lindex $entry 0]] }]
    foreach corner [dict keys $corner_views] {
        set scene func_$corner
        set arrivals [lmap entry $resets pin $pins {
            set clock [sta::find_pin [[[lindex $entry 0] getInst] getName]/CLK]
            expr {[late_rise $pin $scene] - [late_rise $clock $scene]}
        }]
        lassign [spread $arrivals] least most width
        lappend values ${corner}_arrival_least $least ${corner}_arrival_most $most ${corner}_spread $width \
            ${corner}_recovery [worst_slack $pins $scene max] ${corner}_removal [worst_slack $pins $scene min]
    }

    set slews [lmap pin [concat $pins [lmap inst $repeaters { sta::find_pin [$inst getName]/A }]] {
        get_property $pin slew_max
    }]
    lappend values slew_most [tcl::mathfunc::max {*}$slews]

    foreach {name value} $values {
        if {![string is integer -strict $value] && [string is double -strict $value]} { set value [format %.3f $value] }
        puts $figures "$tree $name $value"
    }
    lappend listings {*}[reset_listing $net]
}
close $figures

# The trees as built in placement, unchanged, and within the cells' limits
if {[info exists ::env(RESET_RECORD)]} {
    set file [open $::env(RESET_RECORD)]
    set built [split [string trim [read $file]] "\n"]
    close $file
    set lost [lmap line $built { expr {$line in $listings ? [continue] : [lindex $line 0]} }]
    set added [lmap line $listings { expr {$line in $built ? [continue] : [lindex $line 0]} }]
    if {[llength $lost] || [llength $added]} {
        error "reset trees changed since placement: nets [lrange [lsort -unique [concat $lost $added]] 0 9]"
    }

    set faults {}
    foreach line $listings {
        set name [lindex $line 0]
        if {[llength $line] - 3 > $reset_group_size} { lappend faults "$name drives [expr {[llength $line] - 3}] pins" }
        sta::with_output_to_variable text {
            report_check_types -net [get_nets $name] -max_slew -max_capacitance -max_fanout -violators
        }
        if {[string match *VIOLATED* $text]} { lappend faults $name }
    }
    if {[llength $faults]} { error "reset nets over the cells' limits: [lrange $faults 0 9]" }
    puts "Reset trees: [llength $listings] nets as built in placement, within slew, capacitance and fanout limits"
}
