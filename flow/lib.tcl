# Shared steps of the layout stages

source flow/settings.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
set_thread_count $threads

proc read_libraries {} {
    global tech_lef cell_lef macro_lefs liberty_files
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib $liberty_files { read_liberty $lib }
}

# A constraint that matches nothing stops the stage.
proc read_constraints {} {
    global sdc_file dont_use
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc_file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} { error "$sdc_file: $message" }
    set_dont_use $dont_use
}

# Width and rows of one table of the extraction rules, such as "Metal 2 OVER 1"
proc rules_table {lines name} {
    set at [lsearch -exact $lines $name]
    if {$at < 0 || ![regexp {^DIST count ([0-9]+) width (\S+)$} [lindex $lines $at+1] -> count width]} {
        error "$::extraction_rules: no table $name"
    }
    set rows [lmap line [lrange $lines $at+2 [expr {$at + 1 + $count}]] { regexp -all -inline {\S+} $line }]
    return [list $width $rows]
}

# Wire values of the estimates, from the numbers that sign-off extracts with:
# resistance per length from the rules' RESOVER tables, capacitance from their
# OVER tables for a wire of minimum width with neighbours on both adjacent
# tracks, scaled by corner, and via resistance from the technology LEF. The
# platform's setRC.tcl is a fit to other designs, with vias at a tenth of the
# LEF's 20 ohm. Extraction takes the via resistances set here, and the
# router's settings, sourced last, have estimates follow the rules.
proc set_wire_values {} {
    global tech_lef extraction_rules corner_capacitance signal_layers clock_layers
    set tech [ord::get_db_tech]

    set cuts {}
    set layer ""
    set handle [open $tech_lef]
    while {[gets $handle line] >= 0} {
        regsub {#.*} $line "" line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
        if {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} { dict set cuts $layer $ohms }
    }
    close $handle

    # The rules give ohm and fF per nm, which is kohm and pF per um.
    set handle [open $extraction_rules]
    set lines [lmap line [split [read $handle] "\n"] { string trim $line }]
    close $handle
    set wires {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        set resistance [lindex [rules_table $lines "Metal $level RESOVER 0"] 1 0 3]
        lassign [rules_table $lines "Metal $level OVER [expr {$level - 1}]"] width rows
        set spacing [expr {[microns [$layer getPitch]] - $width}]
        set side [expr {[lindex $rows 0 1] + [lindex $rows 0 2]}]
        foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
            lassign $low d0 coupling fringe
            set c0 [expr {$coupling + $fringe}]
            lassign $high d1 coupling fringe
            set c1 [expr {$coupling + $fringe}]
            if {$spacing > $d0 && $spacing <= $d1} { set side [expr {$c0 + ($c1 - $c0) * ($spacing - $d0) / ($d1 - $d0)}] }
            if {$spacing > $d1} { set side $c1 }
        }
        dict set wires [$layer getName] [list $resistance [expr {2 * $side}]]
    }
    set bottom [$tech findLayer [lindex [split $signal_layers -] 0]]
    set signal [list [$bottom getName] [[$tech findRoutingLayer [expr {[$bottom getRoutingLevel] + 1}]] getName]]

    # Nominal values, which the database keeps, then each scene's
    set corners [list {} 1.0]
    if {[info exists ::scene_corners]} {
        dict for {scene corner} $::scene_corners { lappend corners [list -corner $scene] [dict get $corner_capacitance $corner] }
    }
    foreach {where factor} $corners {
        dict for {layer values} $wires {
            lassign $values resistance capacitance
            set_layer_rc {*}$where -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
        dict for {via ohms} $cuts {
            set cut [$tech findLayer $via]
            if {$cut eq "NULL" || [$cut getType] ne "CUT"} continue
            set below [$cut getLowerLayer]
            if {$below eq "NULL" || [$below getType] ne "ROUTING"} continue
            set_layer_rc {*}$where -via $via -resistance [expr {$ohms / 1000.0}]
        }
        set_wire_rc {*}$where -signal -layers $signal
        set_wire_rc {*}$where -clock -layers [split $clock_layers -]
    }

    if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
}

proc load_stage {database} {
    read_libraries
    read_db $database
    read_constraints
    set_wire_values
}

proc save_stage {name {netlist 0}} {
    global result_dir
    write_db $result_dir/$name.odb
    write_def $result_dir/$name.def
    if {$netlist} { write_verilog $result_dir/$name.v }
}

proc block {} { return [ord::get_db_block] }

proc microns {value} { return [expr {double($value) / [[block] getDbUnitsPerMicron]}] }
proc units {value} { return [expr {round($value * [[block] getDbUnitsPerMicron])}] }

proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Macros by role: the delay-line banks in index order, then the class table
proc banks {} {
    global bank_master bank_pattern
    set found {}
    foreach inst [macros] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        if {![regexp $bank_pattern [string map {\\ ""} [$inst getName]] -> index]} { error "bank [$inst getName] has no index" }
        lappend found [list $index $inst]
    }
    return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc class_table {} {
    global table_master
    foreach inst [macros] {
        if {[[$inst getMaster] getName] eq $table_master} { return $inst }
    }
    error "no class table ($table_master) in the netlist"
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Checks that end the flow: unconstrained endpoints, macros, supplies
proc check_design {{legal 1}} {
    # The reset pins are asynchronous and carry only a set_max_delay, which
    # the timer does not count as a constraint: the first stages of their
    # synchronizers are kept out.
    set asynchronous {}
    foreach pin [get_pins -quiet *reset_sync.stage_first*/D] {
        lappend asynchronous [get_full_name $pin]
    }
    sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set unconstrained {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "*unconstrained endpoint*" $name] || [string match "Warning*" $name]} continue
        if {$name ni $asynchronous} { lappend unconstrained $name }
    }
    if {[llength $unconstrained] > 0} {
        puts $text
        error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
    }

    set core [[block] getCoreArea]
    foreach inst [macros] {
        set box [$inst getBBox]
        if {![$inst isFixed]} { error "macro [$inst getName] is not fixed" }
        if {[$box xMin] % 5 || [$box yMin] % 5} { error "macro [$inst getName] is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] lies outside the core"
        }
        foreach other [macros] {
            if {$other eq $inst} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
                && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                error "macros [$inst getName] and [$other getName] overlap"
            }
        }
    }

    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    # Cells join the rails only once they are legal.
    foreach net {VDD VSS} {
        if {$legal} { check_power_grid -net $net } else { check_power_grid -net $net -floorplanning }
    }
}
