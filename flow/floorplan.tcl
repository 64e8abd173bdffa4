source flow/common.tcl

read_lefs
read_libs
read_verilog $build_dir/1_synth.v
link_design $design
set_flow_settings
read_constraints
check_constraints

# scan flops before the core is sized and the framer registers are fixed
source flow/scan_swap.tcl

source flow/$design/floorplan.tcl
check_pins
check_macros

save_stage 2_1_floorplan
