# Ports and arcs of one corner's Liberty view, timed in a one-instance wrapper (run by sta)

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)
lassign [dict get $corner_views $corner] cells memories
file mkdir $work

read_liberty $cell_liberty/sg13g2_stdcell_$cells.lib
read_liberty $::env(VIEW_LIBERTY)
set block [lindex [get_lib_cells -quiet */$design] 0]
if {$block eq ""} { error "$::env(VIEW_LIBERTY) has no cell $design" }

proc members {port} {
    set names {}
    set iter [$port member_iterator]
    while {[$iter has_next]} { lappend names [get_name [$iter next]] }
    $iter finish
    return $names
}

# Wrapper with every port of the view brought out
set declarations {}
set iter [$block liberty_port_iterator]
while {[$iter has_next]} {
    set port [$iter next]
    if {[$port is_pwr_gnd]} continue
    set name [get_name $port]
    set direction [get_property $port direction]
    if {[$port is_bus]} {
        set indices [lmap member [members $port] { regsub {.*\[(\d+)\]$} $member {\1} }]
        dict set declarations $name "$direction \[[lindex $indices 0]:[lindex $indices end]\] $name"
    } else {
        dict set declarations $name "$direction $name"
    }
}
$iter finish
set wrapper $work/wrapper_$corner.v
set stream [open $wrapper w]
puts $stream "module ${design}_wrapper ([join [dict keys $declarations] {, }]);"
dict for {name declaration} $declarations { puts $stream "  $declaration;" }
puts $stream "  $design u_block ([join [lmap name [dict keys $declarations] { format ".%s(%s)" $name $name }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${design}_wrapper

# Conditions at the pins as the integration notes give them: a buf_4 class
# driver on every input, buf_8 on the clocks, 20 fF on every output.
set arcs {}
set clock_pins {}
foreach pin [get_pins u_block/*] {
    foreach edge [get_timing_edges -to $pin] {
        if {[$edge role] eq "wire"} continue
        lappend arcs $edge
        if {[$edge role] in {setup hold "Reg Clk to Q"}} { lappend clock_pins [get_name [get_property $edge from_pin]] }
    }
}
set clock_ports [lsort -unique $clock_pins]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
if {[llength $clock_ports]} { set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports $clock_ports] }
set_load 0.020 [all_outputs]

set stream [open $work/arcs_$corner.txt w]
foreach pin [get_pins u_block/*] {
    puts $stream "port [get_name $pin] [get_property $pin direction]"
}
foreach edge $arcs {
    set values [lmap property {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} { get_property $edge $property }]
    set role [string map {" " _} [$edge role]]
    puts $stream "arc $role [get_name [get_property $edge from_pin]] [get_name [get_property $edge to_pin]] [join $values]"
}
puts $stream "end"
close $stream
