# Port buffers, electrical repair and detailed placement, then timing in func

source flow/lib.tcl
load_stage $result_dir/7_spares.odb
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
buffer_ports

# Isolated inputs
# Each payload input drives one masking gate through its port buffer. The
# gate moves to the nearest row by its pin, beside the buffer, so that an idle
# bus toggles no long wire inside the block. The buffer and both its nets are
# then kept from repairs, which would otherwise resize the buffer into a delay
# cell or put hold delays ahead of the gate.
set rows {}
foreach row [[block] getRows] { lappend rows [$row getBBox] }
set moved 0
foreach bterm [[block] getBTerms] {
    set isolated 0
    foreach pattern $isolated_inputs {
        if {[string match $pattern [$bterm getName]]} { set isolated 1 }
    }
    if {!$isolated} continue
    set loads [[$bterm getNet] getITerms]
    if {![llength $loads]} continue
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "isolated input [$bterm getName] has no port buffer of its own"
    }
    set buffered ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { set buffered [$iterm getNet] }
    }
    set gates [$buffered getITerms]
    if {[llength $gates] != 2} { error "isolated input [$bterm getName] drives [expr {[llength $gates] - 1}] pins" }
    foreach iterm $gates {
        if {[$iterm getInst] ne $buffer} { set gate [$iterm getInst] }
    }

    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    set best ""
    foreach box $rows {
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row_x [$box yMin]] }
    }
    $gate setLocation [lindex $best 1] [lindex $best 2]
    $gate setPlacementStatus PLACED
    set_dont_touch [list [get_nets -of_objects [get_ports [$bterm getName]]] [$buffered getName]]
    set_dont_touch [$buffer getName]
    incr moved
}
puts "Isolated inputs: $moved gates moved beside their port buffers"

# Reset trees
# Each reset gets a buffer tree among the registers that it clears, ahead of
# repair_design, which would otherwise string its loads along chains of
# small buffers. The trees are kept from later repairs, and their nets are
# listed as built for the check on the final design.
source flow/reset_tree.tcl
set reset_nets {}
foreach net [reset_roots] {
    set name reset_[string trim [regsub -all {[^A-Za-z0-9]+} [[[net_driver $net] getInst] getName] _] _]
    lappend reset_nets [build_reset_tree $net $name]
}
detailed_placement -max_displacement $max_displacement
set listing [open $result_dir/8_dpl_reset_trees.txt w]
foreach net $reset_nets { puts $listing [join [reset_listing $net] "\n"] }
close $listing

repair_design

detailed_placement -max_displacement $max_displacement
check_placement -verbose
connect_supplies
check_design

# Timing at the slow corner, placement parasitics, ideal clocks
estimate_parasitics -placement
set timing $report_dir/8_dpl_timing.rpt
set memories [get_cells -filter "ref_name == $bank_master || ref_name == $table_master" *]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay max -through [get_pins -of_objects $memories -filter "direction == output"] \
    -group_path_count 6 -digits 3 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_wns -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage 8_dpl 1
