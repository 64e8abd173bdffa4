source flow/common.tcl

read_db $build_dir/2_1_floorplan.odb
source flow/$design/pdn.tcl
check_supplies

save_stage 2_2_pdn
