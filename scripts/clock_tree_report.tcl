# Structure, wire and power of the clock trees of a placed or routed design
#
# Run by make clock-tree-report. CLOCK_DB names the database, CLOCK_CELLS a
# cell list of scripts/power.tcl (power by level, gate and trunk) and
# CLOCK_SPEF the parasitics. A buffer's level counts the buffers from the port
# down to it, a gate's depth those ahead of its CLK pin, and the trunk is
# every buffer with no gate between it and the port.

source flow/settings.tcl
set typical typ_1p20V_25C
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_liberty/sg13g2_stdcell_$typical.lib
read_liberty $kit/sg13g2_sram/lib/${bank_master}_$typical.lib
read_liberty $kit/sg13g2_sram/lib/${table_master}_$typical.lib
if {![info exists ::env(CLOCK_DB)]} { error "set CLOCK_DB to the design's odb" }
read_db $::env(CLOCK_DB)
set have_spef [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""}]
if {$have_spef} { read_spef $::env(CLOCK_SPEF) }
set small_gate 8
if {[info exists ::env(CLOCK_SMALL_GATE)]} { set small_gate $::env(CLOCK_SMALL_GATE) }

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report stdout
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} { set report [open $::env(CLOCK_REPORT) w] }
proc say {text} { puts $::report $text }

# Power of every cell from the cell list: its name is the last part of the
# first field (clock buffers carry their branch's root in front)
set power [dict create]
set cell_class [dict create]
set have_power 0
if {[info exists ::env(CLOCK_CELLS)] && $::env(CLOCK_CELLS) ne ""} {
    set stream [open $::env(CLOCK_CELLS)]
    while {[gets $stream line] >= 0} {
        set fields [split [string trim $line] " "]
        if {[llength $fields] != 8} { error "$::env(CLOCK_CELLS): unparsed line: $line" }
        set name [lindex $fields 0]
        if {[lindex $fields 2] eq "clock_buffer"} { set name [lindex [split $name /] end] }
        dict set power $name [lindex $fields 6]
        dict set cell_class $name [lindex $fields 2]
    }
    close $stream
    set have_power 1
}
proc power_of {inst} {
    set name [$inst getName]
    if {[dict exists $::power $name]} { return [dict get $::power $name] }
    incr ::power_missing
    return 0.0
}
set power_missing 0

# Role of a master, by its Liberty cell: buffer, inverter, gate, macro,
# sequential or logic
set roles [dict create]
proc role {master} {
    set name [$master getName]
    if {[dict exists $::roles $name]} { return [dict get $::roles $name] }
    set role logic
    if {[$master isBlock]} {
        set role macro
    } else {
        set cells [get_lib_cells -quiet */$name]
        if {[llength $cells]} {
            set cell [lindex $cells 0]
            if {[get_property $cell is_buffer]} {
                set role buffer
            } elseif {[get_property $cell is_inverter]} {
                set role inverter
            } elseif {[get_property $cell is_clock_gate]} {
                set role gate
            } elseif {[get_property $cell is_sequential]} {
                set role sequential
            }
        }
    }
    dict set ::roles $name $role
    return $role
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Wire length of a net in um: routed wire, else the half-perimeter of its pins
set routed_nets 0
set estimated_nets 0
proc wire_length {net} {
    if {$net eq "NULL"} { return 0.0 }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [$wire getLength]
        if {$length > 0} {
            incr ::routed_nets
            return [expr {$length / $::dbu}]
        }
    }
    incr ::estimated_nets
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# Wire and pin capacitance of a net in fF, from the parasitics (0 without them)
proc net_caps {net} {
    if {!$::have_spef || $net eq "NULL"} { return {0.0 0.0} }
    set found [get_nets -quiet [$net getName]]
    if {![llength $found]} { return {0.0 0.0} }
    set total [get_property $found capacitance]
    set pins [get_property $found pin_capacitance]
    return [list [expr {1000.0 * ($total - $pins)}] [expr {1000.0 * $pins}]]
}

# The clock ports
set ports {}
if {[info exists ::env(CLOCK_PORTS)] && $::env(CLOCK_PORTS) ne ""} {
    foreach name $::env(CLOCK_PORTS) {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $name with a net" }
        lappend ports $bterm
    }
} else {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} { lappend ports $bterm }
    }
}
if {![llength $ports]} { error "no clock ports found" }

# Walk the trees. A buffer record holds its clock, level, gate ("" in the
# trunk), level below the gate, master, output net and its loads; a gate
# record its clock, depth and the gate above it; a sink record its clock,
# gate, kind, level and driver.
set buffers [dict create]
set gates [dict create]
set sinks [dict create]
set nets_seen [dict create]
proc walk {net clock level gate gate_level driver} {
    if {[dict exists $::nets_seen [$net getName]]} { error "clock net [$net getName] reached twice (a loop?)" }
    dict set ::nets_seen [$net getName] 1
    set counts [dict create buffers 0 gates 0 sinks 0]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set role [role [$inst getMaster]]
        if {$role in {buffer inverter}} {
            dict incr counts buffers
            set out [output_net $inst]
            set below [expr {$gate eq "" ? 0 : $gate_level + 1}]
            dict set ::buffers [$inst getName] [dict create clock $clock level [expr {$level + 1}] gate $gate \
                gate_level $below master [[$inst getMaster] getName] role $role inst $inst net $out \
                power [power_of $inst] loads {buffers 0 gates 0 sinks 0}]
            if {$out ne "NULL"} {
                dict set ::buffers [$inst getName] loads \
                    [walk $out $clock [expr {$level + 1}] $gate $below [$inst getName]]
            }
        } elseif {$role eq "gate" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict incr counts gates
            dict set ::sinks "[$inst getName]/$pin" [dict create clock $clock gate $gate kind gate level $level \
                gate_level $gate_level driver $driver inst $inst]
            set out [output_net $inst]
            dict set ::gates [$inst getName] [dict create clock $clock depth $level parent $gate inst $inst net $out \
                power [power_of $inst] loads {buffers 0 gates 0 sinks 0}]
            if {$out ne "NULL"} {
                dict set ::gates [$inst getName] loads [walk $out $clock $level [$inst getName] 0 [$inst getName]]
            }
        } else {
            dict incr counts sinks
            set kind $role
            if {$role eq "sequential"} { set kind [expr {$pin eq "CLK" ? "flop" : "latch"}] }
            if {$role eq "gate"} { set kind "gate-$pin" }
            dict set ::sinks "[$inst getName]/$pin" [dict create clock $clock gate $gate kind $kind level $level \
                gate_level $gate_level driver $driver inst $inst]
        }
    }
    return $counts
}

set port_nets [dict create]
foreach bterm $ports {
    set net [$bterm getNet]
    dict set port_nets [$bterm getName] $net
    walk $net [$bterm getName] 0 "" 0 port
}

# Wire length and capacitance of the net that each buffer, gate and port drives
foreach kind {buffers gates} {
    foreach name [dict keys [set $kind]] {
        set net [dict get [set $kind] $name net]
        lassign [net_caps $net] wire_cap pin_cap
        dict set $kind $name wire [wire_length $net]
        dict set $kind $name wire_cap $wire_cap
        dict set $kind $name pin_cap $pin_cap
    }
}
set port_figures [dict create]
dict for {clock net} $port_nets {
    lassign [net_caps $net] wire_cap pin_cap
    dict set port_figures $clock [list [wire_length $net] $wire_cap $pin_cap]
}

proc mw {watts} { return [format %.3f [expr {1000.0 * $watts}]] }
proc masters_text {names} {
    set counts [dict create]
    foreach name $names { dict incr counts [string map {sg13g2_ ""} $name] }
    set parts {}
    foreach master [lsort [dict keys $counts]] { lappend parts "$master:[dict get $counts $master]" }
    return [join $parts " "]
}
proc spread {values} {
    if {![llength $values]} { return "-" }
    set sorted [lsort -real $values]
    return "[lindex $sorted 0]/[lindex $sorted [expr {[llength $sorted] / 2}]]/[lindex $sorted end]"
}
proc sum {values} { return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] : 0.0}] }
proc unit_of {name} {
    set head [lindex [split $name /] 0]
    if {[string first . $head] >= 0} { return [lindex [split $head .] 0] }
    return "top level"
}

say "Clock tree report of $::env(CLOCK_DB)"
say "Found by query: clock ports [join [dict keys $port_nets] {, }] (nets of type CLOCK); buffers and inverters by\
 Liberty is_buffer/is_inverter; clock gates by is_clock_gate; sinks: every other input on a clock net."
say "Wire length: routed wire (dbWire) of $routed_nets nets, half-perimeter of the pins of $estimated_nets nets."
say "Capacitance: [expr {$have_spef ? "from $::env(CLOCK_SPEF), fF" : "not read (CLOCK_SPEF unset)"}]."
say "Power: [expr {$have_power ? "total power of each cell in $::env(CLOCK_CELLS), mW" : "not read (CLOCK_CELLS unset)"}]."
if {$have_power && $power_missing} { say "WARNING: $power_missing cells of the trees are missing from the cell list." }
if {$have_power} {
    set classes [dict create]
    dict for {name record} $buffers {
        dict incr classes [expr {[dict exists $cell_class $name] ? [dict get $cell_class $name] : "missing"}]
    }
    say "Tree buffers by their class in the cell list: [join [lmap {k v} $classes {string cat $k ":" $v}] {, }]"
}
# Sequential cells and macros that no clock reaches
set reached [dict create]
dict for {pin record} $sinks { dict set reached [[dict get $record inst] getName] 1 }
set unreached {}
foreach inst [$block getInsts] {
    set role [role [$inst getMaster]]
    if {$role ni {sequential macro gate}} continue
    if {![dict exists $reached [$inst getName]]} { lappend unreached [$inst getName] }
}
say "Sequential cells, gates and macros that no clock port reaches: [llength $unreached]\
[expr {[llength $unreached] ? " (first: [join [lrange $unreached 0 4] {, }])" : ""}]"
set kinds [dict create]
dict for {pin record} $sinks { dict incr kinds [dict get $record kind] }
say "Clock pins reached: [join [lmap {k v} $kinds {string cat $k ":" $v}] {, }]"
if {$have_power} {
    set by_class [dict create]
    dict for {pin record} $sinks {
        set name [[dict get $record inst] getName]
        set class [expr {[dict exists $cell_class $name] ? [dict get $cell_class $name] : "missing"}]
        dict incr by_class "$class [expr {[dict get $record gate] eq "" ? "trunk" : "gated"}]"
    }
    say "Clock pins by the cell's class in the cell list and where they hang:\
 [join [lmap {k v} $by_class {string cat $k ":" $v}] {, }]"
}
say ""

# Summary per clock
say "Summary per clock (sinks: cell inputs at the end of the tree, gate CLK pins not counted)"
say [format "%-6s %7s %6s %6s %5s %6s %8s %6s %5s %9s %8s %8s %8s" clock buffers trunk gated gates sinks ungated gated depth \
    wire_um trunk_mW gbuf_mW gate_mW]
foreach clock [dict keys $port_nets] {
    set trunk {}; set gated {}; set levels {0}; set wire [lindex [dict get $port_figures $clock] 0]
    dict for {name record} $buffers {
        if {[dict get $record clock] ne $clock} continue
        if {[dict get $record gate] eq ""} { lappend trunk [dict get $record power] } else { lappend gated [dict get $record power] }
        lappend levels [dict get $record level]
        set wire [expr {$wire + [dict get $record wire]}]
    }
    set gate_power {}
    dict for {name record} $gates {
        if {[dict get $record clock] ne $clock} continue
        lappend gate_power [dict get $record power]
        set wire [expr {$wire + [dict get $record wire]}]
    }
    set ungated 0; set behind 0
    dict for {pin record} $sinks {
        if {[dict get $record clock] ne $clock || [dict get $record kind] eq "gate"} continue
        if {[dict get $record gate] eq ""} { incr ungated } else { incr behind }
    }
    say [format "%-6s %7d %6d %6d %5d %6d %8d %6d %5d %9.0f %8s %8s %8s" $clock [expr {[llength $trunk] + [llength $gated]}] \
        [llength $trunk] [llength $gated] [llength $gate_power] [expr {$ungated + $behind}] $ungated $behind \
        [tcl::mathfunc::max {*}$levels] $wire [mw [sum $trunk]] [mw [sum $gated]] [mw [sum $gate_power]]]
}
say ""

# Buffers by level from the port
proc level_table {title key} {
    say $title
    say [format "%-6s %5s %6s %6s %-44s %-9s %6s %6s %6s %9s %8s %8s %8s %8s" clock level bufs trunk masters fanout \
        l_bufs l_gate l_sink wire_um wire_fF pin_fF mW trunk_mW]
    foreach clock [dict keys $::port_nets] {
        set rows [dict create]
        dict for {name record} $::buffers {
            if {[dict get $record clock] ne $clock} continue
            if {$key eq "gate_level" && [dict get $record gate] eq ""} continue
            dict lappend rows [dict get $record $key] $name
        }
        foreach level [lsort -integer [dict keys $rows]] {
            set names [dict get $rows $level]
            set masters {}; set fanouts {}; set trunk 0
            set loads {buffers 0 gates 0 sinks 0}
            set wire {}; set wire_cap {}; set pin_cap {}; set power {}; set trunk_power {}
            foreach name $names {
                set record [dict get $::buffers $name]
                lappend masters [dict get $record master]
                set l [dict get $record loads]
                lappend fanouts [expr {[dict get $l buffers] + [dict get $l gates] + [dict get $l sinks]}]
                foreach k {buffers gates sinks} { dict incr loads $k [dict get $l $k] }
                if {[dict get $record gate] eq ""} { incr trunk; lappend trunk_power [dict get $record power] }
                lappend wire [dict get $record wire]; lappend wire_cap [dict get $record wire_cap]
                lappend pin_cap [dict get $record pin_cap]; lappend power [dict get $record power]
            }
            say [format "%-6s %5d %6d %6d %-44s %-9s %6d %6d %6d %9.0f %8.0f %8.0f %8s %8s" $clock $level [llength $names] $trunk \
                [masters_text $masters] [spread $fanouts] [dict get $loads buffers] [dict get $loads gates] \
                [dict get $loads sinks] [sum $wire] [sum $wire_cap] [sum $pin_cap] [mw [sum $power]] [mw [sum $trunk_power]]]
        }
    }
    say "(fanout: min/median/max loads of one buffer; l_bufs, l_gate, l_sink: loads of the level that are buffers, gate CLK pins, sinks)"
    say ""
}
level_table "Buffers by level from the port (level 1 drives from the port's net; trunk and gated together)" level
level_table "Gated buffers by level below their gate (level 1 is driven by the gate's GCLK)" gate_level

# Port and gate output nets
say "Nets driven by the ports and the gates"
say [format "%-6s %-10s %6s %9s %8s %8s" clock driver count wire_um wire_fF pin_fF]
foreach clock [dict keys $port_nets] {
    lassign [dict get $port_figures $clock] length wire_cap pin_cap
    say [format "%-6s %-10s %6d %9.0f %8.0f %8.0f" $clock port 1 $length $wire_cap $pin_cap]
    set wire {}; set wire_cap {}; set pin_cap {}
    dict for {name record} $gates {
        if {[dict get $record clock] ne $clock} continue
        lappend wire [dict get $record wire]; lappend wire_cap [dict get $record wire_cap]; lappend pin_cap [dict get $record pin_cap]
    }
    if {[llength $wire]} {
        say [format "%-6s %-10s %6d %9.0f %8.0f %8.0f" $clock "gate GCLK" [llength $wire] [sum $wire] [sum $wire_cap] [sum $pin_cap]]
    }
}
say ""

# Where the gates sit
say "Clock gates by depth (buffers between the port and the gate's CLK pin)"
say [format "%-6s %5s %6s %s" clock depth gates "nested (gate above)"]
foreach clock [dict keys $port_nets] {
    set rows [dict create]
    dict for {name record} $gates {
        if {[dict get $record clock] eq $clock} { dict lappend rows [dict get $record depth] $name }
    }
    foreach depth [lsort -integer [dict keys $rows]] {
        set nested 0
        foreach name [dict get $rows $depth] { if {[dict get $gates $name parent] ne ""} { incr nested } }
        say [format "%-6s %5d %6d %d" $clock $depth [llength [dict get $rows $depth]] $nested]
    }
}
say ""

# Each gate's subtree: its buffers (not those behind a gate below it) and sinks
set sub_buffers [dict create]
set sub_sinks [dict create]
set sub_kinds [dict create]
set sub_depth [dict create]
dict for {name record} $gates {
    dict set sub_buffers $name {}
    dict set sub_sinks $name {}
    dict set sub_kinds $name [dict create]
    dict set sub_depth $name 0
}
dict for {name record} $buffers {
    set gate [dict get $record gate]
    if {$gate ne ""} { dict lappend sub_buffers $gate $name }
}
dict for {pin record} $sinks {
    set gate [dict get $record gate]
    if {$gate eq ""} continue
    dict lappend sub_sinks $gate $pin
    set kind_counts [dict get $sub_kinds $gate]
    dict incr kind_counts [dict get $record kind]
    dict set sub_kinds $gate $kind_counts
    dict set sub_depth $gate [expr {max([dict get $sub_depth $gate], [dict get $record gate_level])}]
}
set gate_rows {}
dict for {name record} $gates {
    set members [dict get $sub_buffers $name]
    set buffer_power {}; set wire [dict get $record wire]
    foreach buffer $members {
        lappend buffer_power [dict get $buffers $buffer power]
        set wire [expr {$wire + [dict get $buffers $buffer wire]}]
    }
    set location [[dict get $record inst] getLocation]
    set kind_text [join [lmap {k v} [dict get $sub_kinds $name] {string cat $k ":" $v}] " "]
    lappend gate_rows [list $name [dict get $record clock] [dict get $record depth] \
        [format %.1f [expr {[lindex $location 0] / $dbu}]] [format %.1f [expr {[lindex $location 1] / $dbu}]] \
        [llength [dict get $sub_sinks $name]] $kind_text [llength $members] [dict get $sub_depth $name] \
        $wire [sum $buffer_power] [dict get $record power] [masters_text [lmap b $members {dict get $buffers $b master}]]]
}
say "Clock gates, by the power of the buffers behind them (sinks: direct sinks of the gate's subtree;\
 depth: most buffers from GCLK to a sink; buf_mW: buffers of the subtree; gate_mW: the gate cell)"
say [format "%-44s %-5s %5s %8s %8s %5s %-22s %4s %5s %8s %7s %7s %s" gate clock depth x_um y_um sinks kinds bufs sdepth wire_um buf_mW gate_mW masters]
foreach row [lsort -real -decreasing -index 10 $gate_rows] {
    lassign $row name clock depth x y count kinds bufs sdepth wire power gate_power masters
    say [format "%-44s %-5s %5d %8s %8s %5d %-22s %4d %5d %8.0f %7s %7s %s" $name $clock $depth $x $y $count $kinds $bufs $sdepth \
        $wire [mw $power] [mw $gate_power] $masters]
}
say ""

say "Clock gates by number of sinks"
say [format "%-10s %6s %8s %8s %8s" sinks gates buffers buf_mW gate_mW]
foreach {low high} {1 1 2 3 4 7 8 15 16 31 32 63 64 127 128 100000} {
    set n 0; set b 0; set p 0.0; set g 0.0
    foreach row $gate_rows {
        set count [lindex $row 5]
        if {$count < $low || $count > $high} continue
        incr n; incr b [lindex $row 7]; set p [expr {$p + [lindex $row 10]}]; set g [expr {$g + [lindex $row 11]}]
    }
    say [format "%-10s %6d %8d %8s %8s" "$low-$high" $n $b [mw $p] [mw $g]]
}
set small_count 0; set small_power 0.0; set small_gate_power 0.0
foreach row $gate_rows {
    if {[lindex $row 5] < $small_gate} {
        incr small_count
        set small_power [expr {$small_power + [lindex $row 10]}]
        set small_gate_power [expr {$small_gate_power + [lindex $row 11]}]
    }
}
say "gates with fewer than $small_gate sinks: $small_count (their buffers [mw $small_power] mW, the gates [mw $small_gate_power] mW)"
say ""

# Leaf buffers: those that drive sinks and no buffer
say "Leaf buffers (drive at least one sink or gate and no buffer), by master"
say [format "%-6s %-7s %-14s %6s %-12s %9s %9s %9s %8s" clock where master count sinks/leaf wire_fF pin_fF load_fF mW]
foreach clock [dict keys $port_nets] {
    foreach where {trunk gated} {
        set rows [dict create]
        dict for {name record} $buffers {
            if {[dict get $record clock] ne $clock} continue
            if {($where eq "trunk") != ([dict get $record gate] eq "")} continue
            set l [dict get $record loads]
            if {[dict get $l buffers] > 0 || [dict get $l sinks] + [dict get $l gates] == 0} continue
            dict lappend rows [dict get $record master] $name
        }
        foreach master [lsort [dict keys $rows]] {
            set names [dict get $rows $master]
            set counts [lmap n $names {expr {[dict get $buffers $n loads sinks] + [dict get $buffers $n loads gates]}}]
            set wc [lmap n $names {dict get $buffers $n wire_cap}]
            set pc [lmap n $names {dict get $buffers $n pin_cap}]
            set loads [lmap n $names {expr {[dict get $buffers $n wire_cap] + [dict get $buffers $n pin_cap]}}]
            say [format "%-6s %-7s %-14s %6d %-12s %9.1f %9.1f %9s %8s" $clock $where $master [llength $names] [spread $counts] \
                [expr {[sum $wc] / [llength $names]}] [expr {[sum $pc] / [llength $names]}] \
                [spread [lmap v $loads {format %.0f $v}]] [mw [sum [lmap n $names {dict get $buffers $n power}]]]]
        }
    }
}
say "(wire_fF, pin_fF: mean per leaf; load_fF: min/median/max of wire plus pin load)"
say ""

# The trunk: every buffer with no gate above it
say "Trunk: buffers with no clock gate between them and the port"
set trunk_names {}
dict for {name record} $buffers { if {[dict get $record gate] eq ""} { lappend trunk_names $name } }
set trunk_wire [sum [lmap n $trunk_names {dict get $buffers $n wire}]]
dict for {clock figures} $port_figures { set trunk_wire [expr {$trunk_wire + [lindex $figures 0]}] }
say "buffers [llength $trunk_names]: [masters_text [lmap n $trunk_names {dict get $buffers $n master}]]"
say [format "wire %.0f um (port nets included), wire capacitance %.0f fF, pin load %.0f fF" $trunk_wire \
    [sum [lmap n $trunk_names {dict get $buffers $n wire_cap}]] [sum [lmap n $trunk_names {dict get $buffers $n pin_cap}]]]
say "power [mw [sum [lmap n $trunk_names {dict get $buffers $n power}]]] mW"
foreach clock [dict keys $port_nets] {
    set names [lmap n $trunk_names {expr {[dict get $buffers $n clock] eq $clock ? $n : [continue]}}]
    say "  $clock: [llength $names] buffers, [mw [sum [lmap n $names {dict get $buffers $n power}]]] mW"
}
set direct [dict create]
set direct_kinds [dict create]
dict for {pin record} $sinks {
    if {[dict get $record gate] ne ""} continue
    set kind [dict get $record kind]
    dict incr direct_kinds $kind
    if {$kind ne "gate"} { dict incr direct "[dict get $record clock] [unit_of [[dict get $record inst] getName]] $kind" }
}
say "loads of the trunk: [join [lmap {k v} $direct_kinds {string cat $k ":" $v}] {, }]"
say "ungated sinks on the trunk by clock, unit and kind:"
foreach key [lsort [dict keys $direct]] { say [format "  %-40s %6d" $key [dict get $direct $key]] }
say ""

if {$report ne "stdout"} { close $report }
