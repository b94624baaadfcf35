# Metal-only fix on a routed design: the edit
# The patch table names each spare cell's job and its nets. Spares are taken
# by type and distance, and their ties and the moved pins are reconnected.
# The nets whose pins changed lose their wires, which a scratch design routes
# again. No cell is added, removed, moved or resized.

source flow/lib.tcl
source flow/eco_settings.tcl

set start_db $::env(ECO_START)
set table_file $::env(ECO_TABLE)
read_libraries
read_db $start_db

# Patch table
set rows {}
set handle [open $table_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ni {cell move loads}} { error "$table_file:$number: unknown row [lindex $fields 0]" }
    lappend rows [list $number {*}$fields]
}
close $handle
if {![llength $rows]} { error "$table_file: no rows" }

# Nets of the table
set new_nets {}
proc pin_of {reference} {
    set split [string last / $reference]
    if {$split < 0} { return NULL }
    set inst [[block] findInst [string range $reference 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { return NULL }
    set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "$reference: no such pin" }
    return $iterm
}
proc net_of {reference} {
    if {[string index $reference 0] eq "+"} {
        set name [string range $reference 1 end]
        if {![dict exists $::new_nets $name]} {
            if {[[block] findNet $name] ne "NULL"} { error "new net $name exists already" }
            dict set ::new_nets $name [odb::dbNet_create [block] $name]
        }
        return [dict get $::new_nets $name]
    }
    set iterm [pin_of $reference]
    if {$iterm ne "NULL"} {
        if {[$iterm getNet] eq "NULL"} { error "$reference: pin has no net" }
        return [$iterm getNet]
    }
    set net [[block] findNet $reference]
    if {$net eq "NULL"} { error "$reference: no such net or pin" }
    return $net
}

# Nets of a buffer or inverter tree (a clock branch, a reset tree), each with
# its inversions from the root, its depth and whether it drives other cells
# (a leaf)
proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}
proc tree_nets {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets {}
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity depth
        set other 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_cell $inst]} {
                set inverts [string match *inv* [[$inst getMaster] getName]]
                set output [[$inst findITerm [expr {$inverts ? "Y" : "X"}]] getNet]
                lappend queue [list $output [expr {$parity ^ $inverts}] [expr {$depth + 1}]]
            } else {
                set other 1
            }
        }
        dict set nets $net [list $parity $depth $other]
    }
    return $nets
}
proc loads_of {net} {
    return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}

# A net of the tree at a pin, nearest to a cell, with a load to spare under
# the fanout bound: a leaf of the pin's polarity (leaf:), or a net of the
# level that drives the pin's leaf (parent:), for a spare buffer or inverter
# that makes a new leaf
proc tree_net {kind reference inst} {
    set iterm [pin_of $reference]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$reference: no connected pin" }
    set own [$iterm getNet]
    if {$kind eq "parent"} {
        set driver [$own getFirstOutput]
        if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} { error "$reference: [$own getName] has no tree above it" }
        set own [[[$driver getInst] findITerm A] getNet]
    }
    set nets [tree_nets $own]
    if {![dict exists $nets $own]} { error "$reference: [$own getName] is in no tree" }
    lassign [dict get $nets $own] parity depth
    lassign [centre $inst] x y
    set best ""
    dict for {net properties} $nets {
        lassign $properties net_parity net_depth leaf
        if {$net_parity != $parity || [loads_of $net] >= $::eco_leaf_fanout} continue
        if {$kind eq "leaf" && !$leaf} continue
        if {$kind eq "parent" && $net_depth != $depth} continue
        lassign [centre [[$net getFirstOutput] getInst]] xd yd
        set distance [expr {abs($xd - $x) + abs($yd - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "$reference: no $kind net of its tree has a load to spare" }
    return [lindex $best 1]
}

# Unused spares by type
proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
proc spare_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
    }
    return 1
}
set spares {}
foreach inst [[block] getInsts] {
    if {![regexp {^spare_\d+_(.+)_\d+$} [$inst getName] -> type]} continue
    if {[string match tie* $type]} continue
    if {"sg13g2_$type" ne [[$inst getMaster] getName]} { error "[$inst getName]: master [[$inst getMaster] getName]" }
    if {[spare_unused $inst]} { dict lappend spares $type $inst }
}

# Every net whose pins change is routed again
set touched {}
# Spares, the revision ties and their nets are kept from repair by
# dont_touch, which also bars this edit, so it is lifted around it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set kept [list $inst [$inst isDoNotTouch]]
    foreach other [list $old $net] {
        if {$other ne "NULL"} { lappend kept $other [$other isDoNotTouch] }
    }
    foreach {object flag} $kept { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
    dict set ::changed_pins "[$inst getName] [[$iterm getMTerm] getName]" 1
    foreach {object flag} $kept { $object setDoNotTouch $flag }
}


set patch {}
set used {}
set drivers {}
foreach row $rows {
    set fields [lassign $row number kind]
    switch $kind {
        cell {
            lassign $fields name type near
            if {[dict exists $patch $name]} { error "$table_file:$number: cell $name twice" }
            if {[dict exists $patch $near]} {
                set reference [dict get $patch $near]
            } else {
                set reference [[block] findInst $near]
                if {$reference eq "NULL"} { error "$table_file:$number: no cell $near" }
            }
            lassign [centre $reference] x y
            set best ""
            foreach inst [expr {[dict exists $spares $type] ? [dict get $spares $type] : {}}] {
                if {$inst in $used} continue
                lassign [centre $inst] xs ys
                set distance [expr {abs($xs - $x) + abs($ys - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
            }
            if {$best eq ""} { error "$table_file:$number: no unused spare of type $type" }
            set inst [lindex $best 1]
            lappend used $inst
            dict set patch $name $inst
            foreach assignment [lrange $fields 3 end] {
                if {![regexp {^([^=]+)=(.+)$} $assignment -> pin target]} {
                    error "$table_file:$number: $assignment is not PIN=NET"
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} { error "$table_file:$number: $type has no pin $pin" }
                if {[regexp {^(leaf|parent):(.+)$} $target -> kind pin_name]} {
                    set net [tree_net $kind $pin_name $inst]
                } else {
                    set net [net_of $target]
                }
                if {[$iterm isOutputSignal]} {
                    if {[string index $target 0] ne "+"} { error "$table_file:$number: output $pin must drive a new net" }
                    if {[dict exists $drivers [$net getName]]} { error "$table_file:$number: [$net getName] has two drivers" }
                    dict set drivers [$net getName] $name
                }
                reconnect $iterm $net
            }
            puts [format "ECO: %-12s %-24s %8.1f um from %s" $name [$inst getName] \
                [microns [lindex $best 0]] [$reference getName]]
        }
        move {
            lassign $fields pin reference
            set iterm [pin_of $pin]
            if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "$table_file:$number: $pin is no input pin" }
            set net [net_of $reference]
            puts "ECO: $pin from [[$iterm getNet] getName] to [$net getName]"
            reconnect $iterm $net
        }
        loads {
            lassign $fields source target
            set from [net_of $source]
            set net [net_of $target]
            set moved 0
            foreach iterm [$from getITerms] {
                if {![$iterm isInputSignal] || [$iterm getInst] in $used} continue
                reconnect $iterm $net
                incr moved
            }
            if {!$moved} { error "$table_file:$number: [$from getName] has no load to move" }
            puts "ECO: $moved loads of [$from getName] to [$net getName]"
        }
    }
}
dict for {name net} $new_nets {
    if {![dict exists $drivers $name]} { error "new net $name has no driver" }
    if {[llength [$net getITerms]] < 2} { error "new net $name has no load" }
}

# Wires of the touched nets
set file [open $result_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $file $name
}
close $file
set file [open $result_dir/eco_pins.txt w]
foreach pin [lsort [dict keys $changed_pins]] { puts $file $pin }
close $file
puts "ECO: [llength $used] spares used, [dict size $touched] nets routed again"
set file [open $result_dir/eco_spares.txt w]
dict for {name inst} $patch { puts $file "[$inst getName]  # $name" }
close $file

# Reset trees after the edit, for the reset report of the fix. Against the
# start's listing from placement, only touched nets may differ.
source flow/reset_tree.tcl
set listings {}
foreach root [reset_roots] { lappend listings {*}[reset_listing $root] }
set file [open $::env(ECO_RESET_START)]
set built [split [string trim [read $file]] "\n"]
close $file
set changed {}
foreach line [concat [lmap line $built { expr {$line in $listings ? [continue] : $line} }] \
        [lmap line $listings { expr {$line in $built ? [continue] : $line} }]] {
    dict set changed [lindex $line 0] 1
}
foreach name [dict keys $changed] {
    if {![dict exists $touched $name]} { error "reset tree net $name changed, but the patch does not touch it" }
}
set file [open $result_dir/eco_reset_trees.txt w]
foreach line $listings { puts $file $line }
close $file
puts "ECO: reset trees of [llength $listings] nets, [dict size $changed] of them changed by the patch"

# The routed design goes out as DEF with the flags that DEF does not hold,
# for the design that is read back from it.
set file [open $result_dir/eco_flags.txt w]
foreach inst [[block] getInsts] {
    if {[$inst isDoNotTouch]} { puts $file "inst_dont_touch [$inst getName]" }
    if {[$inst getPlacementStatus] eq "FIRM"} { puts $file "inst_firm [$inst getName]" }
}
foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} { puts $file "net_dont_touch [$net getName]" }
}
close $file
write_def $result_dir/metal_eco_edit.def
