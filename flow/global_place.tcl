source flow/common.tcl

load_stage 2_2_pdn
check_constraints
check_macros
check_supplies
set_routing_layers -signal M2-$max_signal_layer -clock M2-$max_signal_layer

# CI places without the timing-driven reweighting, which takes most of the
# stage's time on the partition; the flow keeps it
set timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
if {$timing_driven} {
    global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
} else {
    global_placement -density $place_density -pad_left 1 -pad_right 1
}

estimate_parasitics -placement
report_placement_timing $build_dir/3_1_global_place_timing.rpt
save_stage 3_1_global_place
