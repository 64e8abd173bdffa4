source flow/common.tcl

# One corner a session, as for the partition's own views. The top reads the
# partition's model of the same corner for its four instances.
set corner $::env(CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $build_dir/6_final.odb
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
foreach lib [concat [cell_libs $process] $macro_libs] {
    read_liberty $lib
}
foreach block $blackboxes {
    read_liberty $::env(BUILD_DIR)/$block/views/${block}_$corner.lib
}
set_flow_settings
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# The clock port's driving cell would be counted into every arc of the
# model, so the SDC is read without its driving cells.
# The port delays and loads are left out as well, because the boundary
# tables set their own. A delay with a reference pin can't be replaced, and
# a later set_load on an output leaves the SDC's load in place in openroad.
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
    rename $command sdc_$command
    proc $command {args} {}
}
read_constraints
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
    rename $command {}
    rename sdc_$command $command
}

set_propagated_clock [all_clocks]
report_clock_latency
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# The fast view carries the early clock-to-output arrivals, since hold is
# signed off at FF, and the other views the late ones.
source flow/view_tables.tcl
write_boundary_tables $view_dir/${design}_$corner.lib [expr {$process eq "FF" ? "min" : "max"}]
