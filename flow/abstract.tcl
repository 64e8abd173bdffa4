source flow/common.tcl

# The top floorplans against the abstract of the floorplanned level, and the
# hand-off abstract comes from the routed one.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "2_2_pdn"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
file mkdir $view_dir

# outline, pins, supply straps and blockages
read_db $build_dir/$source.odb
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
