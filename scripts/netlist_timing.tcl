# The routed netlist with one mode's constraints and the parasitics at one corner, as the chip reads them (run by sta)

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
lassign [dict get $corner_views $corner] cells memories
file mkdir $work

read_liberty $cell_liberty/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_sram/lib/${bank_master}_$memories.lib
read_liberty $kit/sg13g2_sram/lib/${table_master}_$memories.lib
read_verilog $views/$design.v
link_design $design

# Each step's messages lie between markers, so that a warning can be told
# to its step.
set stream [open $work/netlist_${mode}_$corner.txt w]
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
read_sdc $::env(VIEW_SDC)
puts "STEP spef"
read_spef $views/$design.spef
puts "STEP annotation"
report_parasitic_annotation

# Open outputs
# The spare cells' outputs and the unused tie of each revision bit drive no
# load, so they have no wire to annotate. Only drivers with a load count.
sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set open_outputs 0
set loaded {}
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set loads 1
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
    }
    if {$loads} { lappend loaded $name } else { incr open_outputs }
}
puts "Unannotated drivers with loads: [llength $loaded] [lrange $loaded 0 4]"
puts "Unannotated open outputs: $open_outputs"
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

# Every finding of check_setup, each name marked bounded where all its paths
# end in a set_max_delay (the reset pins and their synchronizers' first stage)
proc bounded {paths} {
    if {![llength $paths]} { return 0 }
    foreach path $paths {
        if {![$path is_path_delay]} { return 0 }
    }
    return 1
}

sta::with_output_to_variable findings { check_setup -verbose }
puts $findings
set kind none
foreach line [split $findings "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} {
        set kind [string map {" " -} $heading]
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        if {[llength [get_ports -quiet $name]] && [get_property [get_ports $name] direction] eq "input"} {
            set paths [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100 -endpoint_path_count 1]
        } elseif {[llength [get_pins -quiet $name]]} {
            set paths [find_timing_paths -to [get_pins $name] -path_delay max]
        } else {
            set paths {}
        }
        puts $stream "finding $kind $name [bounded $paths]"
    } elseif {[string trim $line] ne ""} {
        puts $stream "finding unread [string map {" " -} [string trim $line]] 0"
    }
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
