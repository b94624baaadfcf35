# Fill cells

source flow/lib.tcl
source flow/scenes.tcl
source flow/report_clocks.tcl
load_scenes $result_dir/11_drt.odb 1

filler_placement $fill_cells
check_placement -verbose
connect_supplies
estimate_parasitics -placement
check_stage
save_stage 12_fill 1

write_corner_parasitics 12_fill
read_corner_parasitics 12_fill
report_clocks 12_fill
report_scenes 12_fill
