# Final design of the metal fix, read from its spliced DEF
# The DEF holds the cells, fill and grid of the start unchanged. The flags
# that DEF does not carry are set again from the start, then the routing is
# checked, extracted and timed.

source flow/lib.tcl
source flow/scenes.tcl
source flow/report_clocks.tcl
source flow/eco_settings.tcl

set ::clock_tree_built 1
read_scene_libraries
read_def $result_dir/final.def
read_mode_constraints
define_scenes
set_wire_values
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

set handle [open $result_dir/eco_flags.txt]
set flags 0
while {[gets $handle line] >= 0} {
    lassign $line kind name
    switch $kind {
        inst_dont_touch { [[block] findInst $name] setDoNotTouch 1 }
        inst_firm { [[block] findInst $name] setPlacementStatus FIRM }
        net_dont_touch { [[block] findNet $name] setDoNotTouch 1 }
        default { error "eco_flags.txt: unknown flag $kind" }
    }
    incr flags
}
close $handle
puts "ECO final: $flags flags set again"

# Checks of the routed design
# The router's own check of markers and opens comes from the file that the
# tools include names, and the step stops without it.
if {![info exists ::env(ECO_HOOKS)]} { error "ECO_HOOKS names no file with check_routing" }
source $::env(ECO_HOOKS)
check_placement -verbose
check_routing $report_dir/metal_eco_final_drc.rpt
check_antennas -report_file $report_dir/metal_eco_final_antennas.rpt

estimate_parasitics -placement
check_stage
write_db $result_dir/metal_eco.odb
write_db $result_dir/final.odb
write_verilog $result_dir/final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/final.spef
read_spef $result_dir/final.spef
report_clocks metal_eco
report_scenes metal_eco
report_design_area
