# Detailed route

source flow/lib.tcl
source flow/scenes.tcl
source flow/report_clocks.tcl
load_scenes $result_dir/10_grt.odb 1
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $report_dir/11_drt_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
check_antennas -report_file $report_dir/11_drt_antennas.rpt

connect_supplies
estimate_parasitics -placement
check_stage

# The database goes out before extraction, which drops the router's patches.
save_stage 11_drt

write_corner_parasitics 11_drt
read_corner_parasitics 11_drt
report_clocks 11_drt
report_scenes 11_drt
