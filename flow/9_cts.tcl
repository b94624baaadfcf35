# Clock trees, aclk matched to clk, timing repair behind the trees

source flow/lib.tcl
source flow/scenes.tcl
source flow/report_clocks.tcl
load_scenes $result_dir/8_dpl.odb
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Nets named after a port that they no longer reach
# Stitching gives each scan_out its own net, and a tie cell merged into the
# old one keeps the port's name there, which a netlist read from the DEF
# takes for the port's net.
foreach bterm [[block] getBTerms] {
    set net [[block] findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[string map {[ _ ] ""} [$bterm getName]]_unported"
    }
}

# Buffer trees on the test controls
# Both modes hold scan_en and scan_mode by case analysis, and repair leaves
# the nets of constant ports whole, so the case analysis is lifted while
# their trees are built and comes back with the constraints.
foreach port [list $scan_enable $scan_mode] {
    foreach {mode file} $mode_constraints {
        set_mode $mode
        unset_case_analysis [get_ports $port]
    }
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $control_buffer \
        -buffer_name ${port}_root -net_name ${port}_root
}
set_mode [lindex $mode_constraints 0]
repair_design

# The scan_mode tree reaches a few loads across the die, and later repairs
# leave its constant nets alone or size its buffers down, so each of its
# buffers becomes the control buffer and is kept so.
set strong [[ord::get_db] findMaster $control_buffer]
set swapped 0
foreach port [list $scan_mode] {
    set queue [list [[[block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[$inst getMaster] ne $strong} {
                $inst swapMaster $strong
                incr swapped
            }
            $inst setDoNotTouch 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
}
puts "Test controls: $swapped buffers made $control_buffer"
read_mode_constraints

# Buffers at the scan ports
# Placement's port buffering leaves out scan_in, which the functional
# constraints hold constant, and stitching puts the chains' last gates at
# scan_out. The buffers and those gates are kept out of later repairs' reach,
# so that the gates stay plain AND gates on the chains' ends.
foreach port [get_ports [list $scan_in_port* $scan_out_port*]] {
    set name [string map {[ _ ] ""} [get_name $port]]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer \
        -buffer_name ${name}_buffer -net_name ${name}_buffered]
    set_dont_touch $buffer
    if {[llength $drivers]} { set_dont_touch [get_cells -of_objects $drivers] }
}

# Trees of both clocks, with the gated branches and the memories' clock pins
set cluster_options {}
if {$cts_cluster_diameter ne ""} { set cluster_options [list -sink_clustering_max_diameter $cts_cluster_diameter] }
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew \
    {*}$cluster_options

# Spare flops are sinks of the tree now, and kept from repairs as the rest of
# their groups
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach {mode file} $mode_constraints {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $mode_constraints 0]
estimate_parasitics -placement
report_clocks 9_cts_tree

# aclk to the insertion delay of clk
# The aclk tree is short, since its registers sit by the root. Delay cells
# between the aclk port and the tree's root bring its mean arrival at the
# slow corner to that of clk; the largest cell that does not overshoot goes
# in first.
set scene [lindex [scene_names] 0]
set target [clock_mean $match_reference $scene]
set gap [expr {$target - [clock_mean $match_clock $scene]}]
set root [[block] findNet [get_name [get_nets -of_objects [get_ports $match_port]]]]
set index 0
puts [format "Clock match: %s is %.3f ns ahead of %s" $match_clock $gap $match_reference]
foreach cell $match_cells {
    while {$gap > $match_tolerance} {
        set first [[lindex [$root getITerms] 0] getInst]
        lassign [$first getLocation] x y
        set inst [insert_buffer -net [get_nets [$root getName]] -buffer_cell $cell \
            -buffer_name clock_match_$index -net_name clock_match_$index -location [list [microns $x] [microns $y]]]
        estimate_parasitics -placement
        set left [expr {$target - [clock_mean $match_clock $scene]}]
        if {$left < -$match_tolerance} {
            remove_buffers $inst
            estimate_parasitics -placement
            break
        }
        puts [format "Clock match: %s added, %.3f ns left" $cell $left]
        set gap $left
        incr index
    }
}
report_clocks 9_cts_matched

# Port budgets against the trees, then repair at both corners and in both modes
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scenes 9_cts_before_repair
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# Long nets behind scan_en
# Repairs pass over the nets that case analysis holds constant, so a weak
# buffer or inverter left on one that crosses the die stays weak: with the
# spare cells in place a buf_1 drove 1.9 mm to the six memory wrappers at
# 2.8 ns of slew. Such a driver takes the control strength and is kept so.
set queue [list [[[block] findBTerm $scan_enable] getNet]]
set strengthened 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {![llength $xs]} continue
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [lindex [regexp -inline {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] 1]
        if {$kind eq ""} continue
        if {[$iterm isOutputSignal]} {
            set strong [dict get $control_cells $kind]
            if {$span > $control_reach && [[$inst getMaster] getName] ne $strong && ![$inst isDoNotTouch]} {
                $inst swapMaster [[ord::get_db] findMaster $strong]
                $inst setDoNotTouch 1
                incr strengthened
            }
        } else {
            foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend queue [$output getNet] } }
        }
    }
}
puts "Test controls: $strengthened drivers of scan_en's long nets made [dict values $control_cells]"

detailed_placement -max_displacement $max_displacement
check_placement -verbose
connect_supplies
check_stage

estimate_parasitics -placement
report_clocks 9_cts
report_scenes 9_cts
report_design_area

save_stage 9_cts 1
