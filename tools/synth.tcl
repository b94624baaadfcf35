# Synthesis of the flat block at the slow corner (gatesyn)

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

set_thread_count $::env(SYNTH_THREADS)

# Libraries: cells first, since the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$corner.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells that synthesis must not choose
# Scan flops and the lockup latch come with the scan swap, clock gates only
# where the RTL instantiates them; the rest are fill, probes and antenna diodes.
set_dont_use {
    sg13g2_sdf* sg13g2_dllrq_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_ebufn_* sg13g2_einvn_*
}

# Registers stay as written, with their own polarity, for the checks that
# pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL_INCLUDES: folders of included files (a derivative's top includes the
# main top)
set includes {}
if {[info exists ::env(RTL_INCLUDES)]} {
    foreach folder $::env(RTL_INCLUDES) { lappend includes -include $folder }
}
read_rtl -top $top {*}$includes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

# Scan bypass muxes of the resets, one in each synchronizer and one for the
# core reset
set bypass [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]
if {[llength $bypass] != 3} { error "expected 3 reset bypass muxes, found [llength $bypass]" }
set_dont_touch $bypass

# Revision ties, both cells of each pair
# The cell that a bit leaves unused drives nothing and would be dropped, but a
# metal fix of the revision needs it in place.
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *revision_bits*]
if {[llength $ties] != 16} { error "expected 16 revision tie cells, found [llength $ties]" }
set_dont_touch $ties

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_stat.txt
report_design_area > $out/synth_area.txt
write_netlist $out/1_synth.v
