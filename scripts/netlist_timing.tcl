# The routed netlist with its constraints and parasitics at one corner, as the chip reads them (run by sta)

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
lassign [dict get $corner_views $corner] cells memories
file mkdir $work

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_sram/lib/${bank_master}_$memories.lib
read_liberty $kit/sg13g2_sram/lib/${table_master}_$memories.lib
read_verilog $views/$design.v
link_design $design

# Each step's messages lie between markers, so that a warning can be told
# to its step.
set stream [open $work/netlist_$corner.txt w]
set masters {}
set unlinked 0
foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} { incr unlinked; continue }
    dict incr masters "[get_name $cell] [get_name [$cell liberty_library]]"
}
puts $stream "instances [llength [get_cells *]] unlinked $unlinked nets [llength [get_nets *]]"
dict for {master count} $masters { puts $stream "master $master $count" }

puts "STEP sdc"
read_sdc $views/$design.sdc
puts "STEP spef"
read_spef $views/$design.spef
puts "STEP annotation"
report_parasitic_annotation
puts "STEP timing"

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { puts $stream "clock [get_name $clock] [get_full_name $source]" }
}

# A port's own paths tell which checks the constraints leave in place.
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set direction [get_property $port direction]
    set net [get_nets -quiet $name]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$direction eq "input"} {
        set late [llength [find_timing_paths -from $port -path_delay max]]
        set early [llength [find_timing_paths -from $port -path_delay min]]
    } else {
        set late [llength [find_timing_paths -to $port -path_delay max]]
        set early [llength [find_timing_paths -to $port -path_delay min]]
    }
    puts $stream "port $name $direction $loads [sta::pin_case_logic_value $pin] [sta::pin_sim_logic_value $pin] $late $early"
}

foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -path_delay $delay -sort_by_slack]
    set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
    set endpoint [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] endpoint]] : "none"}]
    puts $stream "slack $kind $slack $endpoint"
}
report_tns -digits 3
puts $stream "end"
close $stream
