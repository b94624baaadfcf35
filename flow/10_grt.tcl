# Global route, repair on its wires, antenna repair

source flow/lib.tcl
source flow/scenes.tcl
source flow/report_clocks.tcl
load_scenes $result_dir/9_cts.odb 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $report_dir/10_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes 10_grt_routed

# Repair on the routes' wires
global_route -start_incremental
repair_timing -setup_margin $route_setup_margin -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $report_dir/10_grt_incremental_congestion.rpt

# Antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/10_grt_antennas.rpt

check_placement -verbose
connect_supplies
check_stage

estimate_parasitics -global_routing
report_clocks 10_grt
report_scenes 10_grt
report_design_area

save_stage 10_grt
