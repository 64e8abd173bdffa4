source flow/common.tcl

# outline, pins, supply straps and blockages of the floorplanned level
read_db $build_dir/2_2_pdn.odb
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
