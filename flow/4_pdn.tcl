# Power grid: TopMetal1 straps as the block's pins, Metal5 over the macros, Metal1 rails

source flow/lib.tcl
load_stage $result_dir/3_scan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and top straps
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Memories: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name memories -macro -cells [list $bank_master $table_master] \
    -orient {R0 MX MY R180} -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $strap_layer]

# A memory on end has its Metal4 supply bars across the rows, parallel to
# Metal5: the block's TopMetal1 straps cross them and join them by via stacks.
set turned {}
foreach inst [macros] {
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} { lappend turned [$inst getName] }
}
if {[llength $turned]} {
    define_pdn_grid -name memories_on_end -macro -instances $turned \
        -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
    add_pdn_connect -grid memories_on_end -layers [list Metal4 $strap_layer]
}

pdngen
save_stage 4_pdn
