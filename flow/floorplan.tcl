source flow/common.tcl

read_lefs
read_libs
read_verilog $build_dir/1_synth.v
link_design $design
set_flow_settings
read_constraints
check_constraints

source flow/$design/floorplan.tcl
check_pins

# taps and end caps, rows cut clear of the macro rings
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros

save_stage 2_1_floorplan
