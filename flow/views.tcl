# Hand-off views of the routed block at one corner, in one mode

source flow/lib.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set_thread_count $::env(VIEW_THREADS)
lassign [dict get $corner_views $corner] cells memories

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_liberty/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_sram/lib/${bank_master}_$memories.lib
read_liberty $kit/sg13g2_sram/lib/${table_master}_$memories.lib
read_db $result_dir/final.odb
set spef $result_dir/final.spef
if {[dict get $corner_capacitance $corner] != 1.0} { set spef $result_dir/final_$corner.spef }
read_spef $spef

# The constraints without driving cells, since a driver on the clock port
# would count into every arc of the model.
set ::clock_tree_built 1
set sdc_file $::env(VIEW_SDC)
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 3

# Timing models of the functional mode only
if {$mode eq "func"} {
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT) }
}

# Each mode's constraints with the port budgets' reference pins written out,
# so that the chip's timer reads them without sign-off's procedures
if {$corner eq "slow"} {
    write_sdc $view_dir/[expr {$mode eq "func" ? "$design.sdc" : "${design}_$mode.sdc"}]
}
