# Spare cells

source flow/lib.tcl
load_stage $result_dir/6_stitch.odb

save_stage 7_spares
