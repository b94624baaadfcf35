# Flow settings of impulse_detector and its derivative, by stage

set design impulse_detector
if {[info exists ::env(DESIGN)]} { set design $::env(DESIGN) }
set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set sdc_file constraints/func.sdc

# Libraries
# Layout takes the LEF views of the flow's platform, which sign-off reads too:
# their via rules differ from the kit's technology LEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set table_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set macro_lefs [list $platform/lef/$bank_master.lef $platform/lef/$table_master.lef]
# The cells' Liberty is the platform's copy too, which sign-off times with.
# With the kit's newer copy and the same parasitics the worst paths read
# about 28 ps slower than at sign-off.
set cell_liberty $platform/lib
set liberty_files [list \
    $cell_liberty/sg13g2_stdcell_$corner.lib \
    $kit/sg13g2_sram/lib/${bank_master}_$corner.lib \
    $kit/sg13g2_sram/lib/${table_master}_$corner.lib]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*}
set site CoreSite

# Wire parasitics
# Sign-off extracts with these rules and the technology LEF's via
# resistances, and reads the rules as nominal: capacitance is scaled by the
# factor of each corner, resistance is not. Estimates and extraction follow
# the same numbers.
set extraction_rules $platform/rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88 typ 1.0}

# Floorplan
# Utilization is the standard-cell area after the scan swap over the L-shaped
# core less the macros.
# The core's notch is fixed, width by height in um, and its west edge keeps
# at least notch_clearance from the west half's banks, so that the replica
# pins on its inner edge have room to turn south.
# Both configurations take the outline fixed at RTL freeze: the class table
# on the south edge beside bank 4 and the notch over the east half. The
# frozen RTL started at 53% of the free core. Release 3.1's cells take 55.5%
# at the start and 59.0% after placement in the main configuration, and the
# derivative's 900 more history flip-flops take it to 62.2% placed. The
# floorplan also builds release 3.0's narrower outline (table_place
# east_end, with the capture bands and the leaf span below), which this
# release does not use.
set notch_size {1714.08 336.42}
set notch_clearance 20.0
set table_place south
set channel_west 260.0
set pin_gap 250.0
set utilization_band {0.50 0.60}
if {$design eq "impulse_detector_h16"} { set utilization_band {0.50 0.64} }
set keepout_blind 10.0
set keepout_pins 10.0
# Soft blockage at the mouth of the south pin gap: reach past the gap's sides
# and below the macros' tops, and rise above them
set mouth_reach 40.0
set mouth_rise 60.0
set macro_spacing [expr {2 * $keepout_blind}]
set least_channel_east 120.0
set core_margin 10.0
set bank_pattern {bank[^0-9]*([0-9])}
set table_pattern {class_table}

# Pins: edge of each interface, and layers
set pin_groups {
    sample_*  west
    replica_* notch
    mark_*    east
    axi_*     south
    bist_*    south
    scan_*    south
    clk       south
    aclk      south
    rst_n     south
    aresetn   south
}
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pin_pitch_tracks 2

# Routing
set signal_layers Metal2-TopMetal1
set top_layer TopMetal1

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 30.0

# Scan
set scan_chains 8
set scan_flops {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set lockup_latch sg13g2_dllrq_1
set tie_high {sg13g2_tiehi L_HI}
set scan_out_gate sg13g2_and2_1
set scan_enable scan_en
set scan_mode scan_mode
set scan_in_port scan_in
set scan_out_port scan_out
set main_clock clk
# Chain ends stay off the AXI clock's registers and off the reset
# synchronizers, which are the flops that the reset pins clear directly.
set reset_ports {rst_n aresetn}
set scan_band 40.0

# Global placement
set place_density 0.62
set place_seed 1
# Depth (um) of the band in front of each memory's pin edge, past its
# keep-out, and the wrapper's cells that it holds (capture registers), empty
# for none. Release 3.0's narrow outline needed 20.
set wrapper_reach ""
set wrapper_cells capture*

# Spare cells
# A group stands at the centre of each tile, the tiles being at most
# spare_pitch (along and across the rows, um) and fitted to each block of rows.
# No logic cell is then farther than spare_reach from a spare of each type:
# 177 um to the farthest point of the largest tile, and up to spare_clearing
# from the centre to a cell of the group once it is legal.
set spare_group {
    sg13g2_inv_1     2
    sg13g2_inv_4     1
    sg13g2_nand2_1   2
    sg13g2_nand2_2   1
    sg13g2_nor2_1    2
    sg13g2_nor2_2    1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_mux2_1    1
    sg13g2_xor2_1    1
    sg13g2_buf_4     1
    sg13g2_sdfrbp_1  1
}
set spare_pitch {220 160}
set spare_reach 210
# Cells closer to a group's centre than this, in x and y (um), make way for it
set spare_clearing 30.0
set spare_tie_low {sg13g2_tielo L_LO}
set spare_tie_fanout 8
set spare_high_pins {RESET_B}
# The revision field's tie cells, a high and a low one for each bit, found by
# name and set in one block in the middle of the register file's cells
set revision_pattern *revision*
set revision_cells 16
set revision_unit u_registers

# Detailed placement
set max_displacement 200

# Isolated inputs: payloads that the RTL masks by their valid in one gate a pin
set isolated_inputs {
    sample_data* sample_line* sample_first* sample_window*
    replica_data* replica_line* replica_first* replica_window*
    axi_awaddr* axi_wdata* axi_wstrb* axi_araddr*
    bist_sel* bist_addr* bist_din* bist_bm* bist_wen bist_ren
}

# Reset trees
# A group holds at most 8 loads, the cells' fanout limit, and is split again
# where a member lies further than reset_reach (um) from its centre. The
# trunk from a reset's driver to the top of its tree gets a repeater every
# reset_reach. Each level takes the smallest buffer that holds the slew at its
# loads within reset_slew (ns, slow corner) and drives no more wire (um) than
# the figure beside it. A long or weakly held reset wire can be flipped by a
# neighbour's edge, which clears registers. With these limits the router's
# crosstalk estimate finds no reset net at risk, where a reach of 800 um or
# sizes chosen for slew alone left one to nine.
set reset_repeaters {sg13g2_buf_* sg13g2_dlygate*}
set reset_buffers {sg13g2_buf_2 200 sg13g2_buf_4 400 sg13g2_buf_8 800 sg13g2_buf_16 1600}
set reset_group_size 8
set reset_reach 600.0
set reset_slew 0.3

# Timing from the clock tree on
# Every stage from here times both modes at both corners. The kit gives the
# memories' fast view at -55 C only, so it is paired with the cells' -40 C.
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set mode_constraints {func constraints/func.sdc shift constraints/shift.sdc}

# Clock tree
# The cells' fanout limit of 8 holds on clock nets too. The leaves aim at a
# slew of 0.18 ns, which sign-off reads as about 126 ps at the typical corner
# against its limit of 150 ps; at the libraries' own aim of 104 ps the tree
# took 0.5 mW more. The skew limit of 0.6 ns spares the trunk most of the
# delay chains that bring the ungated sinks to the gated registers' latency.
# Sign-off holds port registers within 0.5 ns of their mean arrival, and
# such a tree used 0.14 ns of that. At 0.3 ns the tree took 0.24 and 0.74 mW
# more in the two configurations, and at 1.0 ns no less.
set cts_cluster_size 8
# Largest span of a leaf's sinks (um), empty for none. The sample input's
# slot registers of one line spread along the west channel, and in the
# derivative the tree put six of them on a leaf that sign-off read at 164 ps
# at the typical corner, after the ECO stage had buffered it.
set cts_cluster_diameter ""
if {$design eq "impulse_detector_h16"} { set cts_cluster_diameter 150 }
set cts_max_skew 0.6
set cts_max_slew 0.18
set control_buffer sg13g2_buf_8
# Drivers on scan_en's nets longer than control_reach (um, half perimeter)
set control_cells {buf sg13g2_buf_8 inv sg13g2_inv_8}
set control_reach 1000
set port_buffer sg13g2_buf_2
set match_clock axi_clk
set match_port aclk
set match_reference core_clk
set match_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set match_tolerance 0.03

# Timing repair
# Hold is repaired to 0.1 ns, the margin that the memories' data and mask
# inputs need.
set setup_margin 0.0
set hold_margin 0.1

# Global route
# Capacity held back for detailed routing, most on the pin layers. Twice
# these values left hundreds of gcells in the west channel over capacity.
# Metal5 keeps back half as much as Metal4, since the horizontal channel
# between the memory rows ran one or two tracks over at 0.1.
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.05 TopMetal1 0.0}
set clock_layers Metal4-Metal5
set route_setup_margin 0.2
set diode_cell sg13g2_antennanp
set antenna_margin 30

# Detailed route
set route_bottom_layer Metal2
set route_top_layer TopMetal1

# Timing ECO
# Some setup in hand: repaired to zero, the rerouted design missed by 2 ps.
set eco_setup_margin 0.05
# The second round repairs only what the first one broke. At the stages'
# hold margin it took every endpoint under 0.1 ns, about 2,700 buffers.
set eco_hold_margin 0.03
# A leaf with a register clock pin over eco_clock_slew (ns) at the typical
# corner gets a buffer at the centre of its sinks, so that the long wire from
# the leaf buffer ends at one buffer input. Sign-off's limit there is 150 ps.
# The flow reads the worst pin 3 to 9 ps slower than sign-off does, from the
# kit's newer Liberty and a few per cent more wire capacitance.
set typical_views {typ {typ_1p20V_25C typ_1p20V_25C}}
set eco_clock_slew 0.140
set clock_rebuffer_cell sg13g2_buf_8
# A memory input whose cumulative antenna ratio is over this share of its
# limit in the flow's own check gets a diode beside the pin. Sign-off reads
# the DEF afresh and counts the Metal2 wire at a memory pin that the flow's
# check leaves out: on one address pin it read 201.07 against a limit of
# 200, where the flow read 165.76 (0.83 of the limit).
set eco_macro_antenna_share 0.8

# Fill: plain fill cells, since decap cells break the kit's rule M1.b
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
