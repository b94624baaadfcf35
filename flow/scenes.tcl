# Timing scenes of the stages from the clock tree on: both modes at both
# corners, and the typical corner where a stage asks for it

# Corners and their views, with the typical corner where asked. The timer
# takes the delays of the cells that the constraints name (the ports' drivers)
# from the library read last, so the typical views go between the slow and
# the fast ones, which leaves those two corners timed as without them.
proc scene_views {typical} {
    global corner_views typical_views
    if {!$typical} { return $corner_views }
    return [concat [lrange $corner_views 0 1] $typical_views [lrange $corner_views 2 end]]
}

proc read_scene_libraries {{typical 0}} {
    global tech_lef cell_lef macro_lefs kit cell_liberty bank_master table_master
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    dict for {name views} [scene_views $typical] {
        lassign $views cells memories
        read_liberty $cell_liberty/sg13g2_stdcell_$cells.lib
        read_liberty $kit/sg13g2_sram/lib/${bank_master}_$memories.lib
        read_liberty $kit/sg13g2_sram/lib/${table_master}_$memories.lib
    }
}

# Each mode reads its own SDC, so a second reading after the tree gives the
# port budgets against the tree's mean arrival.
proc read_mode_constraints {} {
    global mode_constraints sdc_file
    foreach {mode file} $mode_constraints {
        set_mode $mode
        set sdc_file $file
        read_constraints
        if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    }
    set_mode [lindex $mode_constraints 0]
}

# The typical corner is timed in the functional mode alone.
proc define_scenes {{typical 0}} {
    global mode_constraints bank_master table_master
    set ::scene_corners {}
    foreach {mode file} $mode_constraints {
        dict for {name views} [scene_views $typical] {
            if {$typical && $mode ne [lindex $mode_constraints 0] && [dict exists $::typical_views $name]} continue
            lassign $views cells memories
            define_scene ${mode}_$name -mode $mode \
                -liberty [list sg13g2_stdcell_$cells ${bank_master}_$memories ${table_master}_$memories]
            dict set ::scene_corners ${mode}_$name $name
        }
    }
    set_mode [lindex $mode_constraints 0]
}

proc load_scenes {database {tree_built 0} {typical 0}} {
    set ::clock_tree_built $tree_built
    read_scene_libraries $typical
    read_db $database
    read_mode_constraints
    define_scenes $typical
    set_wire_values
}

# Extracted parasitics of each corner, as sign-off makes them: one extraction
# with the nominal rules, written as NAME.spef, and a copy for each corner
# whose capacitance is scaled, NAME_CORNER.spef, which differs only in the
# capacitance unit of its header.
proc write_corner_parasitics {name} {
    global result_dir extraction_rules corner_capacitance
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $result_dir/$name.spef
    dict for {corner factor} $corner_capacitance {
        if {$factor == 1.0} continue
        set source [open $result_dir/$name.spef]
        set copy [open $result_dir/${name}_$corner.spef w]
        set scaled 0
        while {!$scaled && [gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $line -> unit prefix]} {
                set line "*C_UNIT [format %.6g [expr {$unit * $factor}]] $prefix"
                set scaled 1
            }
            puts $copy $line
        }
        if {!$scaled} { error "$name.spef has no *C_UNIT line" }
        fcopy $source $copy
        close $source
        close $copy
    }
}

proc read_corner_parasitics {name} {
    read_corner_spef $::result_dir/$name.spef
}

# The same from a nominal file given by its path
proc read_corner_spef {nominal} {
    global corner_capacitance
    set base [file rootname $nominal]
    dict for {scene corner} $::scene_corners {
        set file $nominal
        if {[dict get $corner_capacitance $corner] != 1.0} { set file ${base}_$corner.spef }
        read_spef -corner $scene $file
    }
}

# Register clock pins over a slew bound in one scene, by the net that feeds
# them, and the greatest slew of all. The memories' clock pins are left out,
# as sign-off's clock check leaves them.
proc clock_leaves_over {scene bound} {
    set leaves {}
    set worst 0
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        sta::with_output_to_variable text { report_slews -scenes $scene -digits 6 $pin }
        set slews [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split [string trim $text]] 1 end]]
        if {![llength $slews]} { error "no slew at [get_full_name $pin] in $scene" }
        set slew [tcl::mathfunc::max {*}$slews]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $bound} { dict lappend leaves [[$iterm getNet] getName] [format "%s %.3f" [get_full_name $pin] $slew] }
    }
    return [list $worst $leaves]
}

proc scene_names {} {
    global mode_constraints corner_views
    set names {}
    foreach {mode file} $mode_constraints {
        foreach corner [dict keys $corner_views] { lappend names ${mode}_$corner }
    }
    return $names
}

# Worst slack and total negative slack of each scene, to the log and a report
proc report_scenes {stage} {
    global report_dir
    set file [open $report_dir/${stage}_slack.rpt w]
    puts $file [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach name [scene_names] {
        set scene [sta::find_scene $name]
        set line [format "%-12s %10.3f %10.3f %10.3f %10.3f" $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        puts $file $line
        puts "$stage slack: $line"
    }
    close $file

    set paths $report_dir/${stage}_paths.rpt
    file delete $paths
    foreach name [scene_names] {
        report_checks -scenes $name -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $paths
        report_checks -scenes $name -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $paths
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/${stage}_limits.rpt
}

# The stage checks of the shared library, with one allowance: an input that
# drives nothing but has a budget against a reference pin counts as an
# unconstrained endpoint in the timer, so its budget is dropped first.
proc check_stage {} {
    foreach port [all_inputs] {
        if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} continue
        foreach clock [all_clocks] { unset_input_delay -clock $clock $port }
    }
    check_design
}
