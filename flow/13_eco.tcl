# Timing ECO on the routed design, and the final database
# Nothing changes while every scene meets setup and hold on extracted wires
# and no register clock pin is over eco_clock_slew at the typical corner.

source flow/lib.tcl
source flow/scenes.tcl
source flow/report_clocks.tcl
load_scenes $result_dir/12_fill.odb 1 1
set_routing_layers -signal $signal_layers -clock $clock_layers
read_corner_parasitics 12_fill
report_scenes 13_eco_before

proc failing_checks {} {
    set failing 0
    foreach name [scene_names] {
        set scene [sta::find_scene $name]
        foreach side {max min} {
            if {[sta::worst_slack_scene $scene $side] < 0} { incr failing }
        }
    }
    return $failing
}
set failing [failing_checks]

# Capacitance, slew and fanout limits of the Liberty on the extracted wires.
# Estimates before routing miss the long staircase routes that detailed
# routing makes, so a memory output pin or a register's long net can end
# over its limit here.
set electrical [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "ECO: $electrical pins over their capacitance, slew or fanout limit"

proc cell_state {} {
    set state {}
    foreach inst [[block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

# Leaves whose register clock pins sign-off would find near its limit at the
# typical corner
set typical_scene [lindex $mode_constraints 0]_[lindex $typical_views 0]
lassign [clock_leaves_over $typical_scene $eco_clock_slew] worst_slew clock_leaves
puts [format "ECO: worst register clock slew %.3f ns in %s, %d leaves over %.3f ns" \
    $worst_slew $typical_scene [dict size $clock_leaves] $eco_clock_slew]

# Memory input pins whose cumulative antenna ratio is over a share of its
# limit in the flow's own check, as {net instance pin} triples, read from
# that check's detailed report.
proc macro_antenna_pins {share report} {
    check_antennas -verbose -report_file $report
    set block [ord::get_db_block]
    set worst {}
    set net ""
    set pin ""
    set ratio ""
    set handle [open $report r]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^Pin: +(\S+) +\((\S+)\)} $line -> name master]} {
            set pin ""
            set ratio ""
            set master [[ord::get_db] findMaster $master]
            if {$master ne "NULL" && [$master isBlock]} { set pin $name }
        } elseif {$pin ne "" && [regexp {^Cumulative area ratio: +([0-9.]+)} $line -> value]} {
            set ratio $value
        } elseif {$pin ne "" && $ratio ne "" \
                  && [regexp {^Required ratio: +([0-9.]+) \(Cumulative area\)} $line -> limit] && $limit > 0} {
            set key [list $net $pin]
            set part [expr {$ratio / $limit}]
            if {![dict exists $worst $key] || [dict get $worst $key] < $part} { dict set worst $key $part }
        }
    }
    close $handle
    set pins {}
    dict for {key part} $worst {
        if {$part < $share} continue
        lassign $key net pin
        set slash [string last / $pin]
        lappend pins [list $net [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
    }
    return $pins
}

# A diode beside each such pin, below the memory's lower edge, where its
# pins are; the next legalization puts it on a free site.
proc add_macro_diodes {pins} {
    global diode_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_cell]
    set index 0
    foreach triple $pins {
        lassign $triple net_name inst_name term_name
        set net [$block findNet $net_name]
        set inst [$block findInst [string map {\\ {}} $inst_name]]
        if {$net eq "NULL" || $inst eq "NULL"} { error "ECO: no net $net_name or instance $inst_name" }
        set box [[$inst findITerm $term_name] getBBox]
        set diode [odb::dbInst_create $block $master antenna_eco_$index]
        [$diode findITerm A] connect $net
        $diode setLocation [$box xMin] [expr {[[$inst getBBox] yMin] - [$master getHeight]}]
        $diode setPlacementStatus PLACED
        puts "ECO: diode antenna_eco_$index on $net_name at $inst_name/$term_name"
        incr index
    }
}

# Wires of every net at a new, removed, resized or moved cell are routed
# again, and the round ends with fill and supplies.
proc finish_round {before report} {
    global max_displacement report_dir route_bottom_layer route_top_layer fill_cells
    detailed_placement -max_displacement $max_displacement
    set after [cell_state]
    set touched {}
    dict for {name state} $before {
        if {![dict exists $after $name] || [lrange [dict get $after $name] 0 2] ne [lrange $state 0 2]} {
            foreach net [lindex $state 3] { dict set touched $net 1 }
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
            foreach net [lindex $state 3] { dict set touched $net 1 }
        }
    }
    set rewired 0
    foreach name [dict keys $touched] {
        set net [[block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts "ECO: [dict size $touched] nets touched, $rewired wires taken up"
    global_route -end_incremental
    detailed_route -output_drc $report_dir/${report}_drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
    check_antennas -report_file $report_dir/${report}_antennas.rpt
    filler_placement $fill_cells
    check_placement -verbose
    connect_supplies
}

set antenna_pins [macro_antenna_pins $eco_macro_antenna_share $report_dir/13_eco_macro_antennas.rpt]
puts "ECO: [llength $antenna_pins] memory input pins over $eco_macro_antenna_share of their antenna limit"

if {$failing || $electrical || [dict size $clock_leaves] || [llength $antenna_pins]} {
    puts "ECO: $failing scene checks fail, $electrical electrical limits missed, [dict size $clock_leaves] clock leaves to buffer"
    remove_fillers
    set before [cell_state]

    global_route -start_incremental
    add_macro_diodes $antenna_pins

    # Buffers at the centre of those leaves
    set index 0
    dict for {name pins} $clock_leaves {
        puts "ECO: clock leaf $name, slews at $typical_scene: [join $pins {, }]"
        set net [[block] findNet $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_rebuffer_cell \
            -buffer_name clock_leaf_eco_$index -net_name clock_leaf_eco_$index \
            -location [list [microns $x] [microns $y]]
        puts [format "ECO: clock leaf %s buffered at (%.1f, %.1f) for %d sinks" [$net getName] \
            [microns $x] [microns $y] [llength $xs]]
        incr index
    }

    if {$electrical} { repair_design }
    if {$failing} { repair_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin }
    finish_round $before 13_eco

    # A leaf buffer, a diode or an electrical repair moves clock arrivals,
    # loads and the wires routed again, so timing and the electrical limits
    # are checked again on a new extraction, and a second round repairs what
    # the first one broke.
    write_corner_parasitics 13_eco_first
    read_corner_parasitics 13_eco_first
    set failing [failing_checks]
    set electrical [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts "ECO: $failing scene checks fail and $electrical electrical limits are missed after the first round"
    if {$failing || $electrical} {
        report_scenes 13_eco_first
        remove_fillers
        set before [cell_state]
        global_route -start_incremental
        if {$electrical} { repair_design }
        repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
        finish_round $before 13_eco_second
    }
}

estimate_parasitics -placement
check_stage
save_stage 13_eco 1
save_stage final 1

write_corner_parasitics final
read_corner_parasitics final
report_clocks 13_eco
report_scenes 13_eco
puts "13_eco electrical: [sta::max_capacitance_violation_count] capacitance, [sta::max_slew_violation_count] slew, [sta::max_fanout_violation_count] fanout"
lassign [clock_leaves_over $typical_scene $eco_clock_slew] worst_slew clock_leaves
puts [format "13_eco clocks: worst register clock slew %.3f ns in %s, %d leaves over %.3f ns" \
    $worst_slew $typical_scene [dict size $clock_leaves] $eco_clock_slew]
report_design_area
