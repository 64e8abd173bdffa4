source flow/common.tcl

load_stage 3_1_global_place
set_routing_layers -signal M2-$max_signal_layer -clock M2-$max_signal_layer

# port buffers, electrical repair and legal rows
buffer_ports
repair_design
detailed_placement
check_placement -verbose
global_connect
check_macros
check_supplies

estimate_parasitics -placement
report_placement_timing $build_dir/3_place_timing.rpt
save_stage 3_place
