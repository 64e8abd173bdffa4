source flow/common.tcl

# One corner a session, since with several loaded every view takes the slow
# clock-to-output.
set corner $::env(CORNER)
set process [dict get {ss SS ff FF slow SS fast FF typical TT} $corner]
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_place"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
file mkdir $view_dir

read_db $build_dir/$source.odb
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
foreach lib [concat [cell_libs $process] $macro_libs] {
    read_liberty $lib
}
set_flow_settings

# the routed block brings its tree and its extracted parasitics
set spef $build_dir/$source.spef
set routed [file exists $spef]
if {$routed} {
    read_spef $spef
    set ::clock_tree_built 1
}

# The SDC is read without its driving cells. write_timing_model would count
# the clock port's driver into every arc, and before the tree that driver
# alone gives 13 ns of insertion delay into 2,600 flops.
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

# The placed block has no clock tree, and its clock gates drive thousands of
# flops unbuffered. A tree is built in this session alone, so that the model
# carries a plausible insertion delay. It is an estimate until the views come
# from the routed block.
if {!$routed} {
    set_wire_rc -clock -layer M5
    clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_clock_latency

# Mean clock arrival at the registers as the model sees the pin, without a
# driving cell, late and early. The level above aims its own registers at it.
set late {}
set early {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell] && $cell ni $macro_names} {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
}
set stream [open $view_dir/${design}_${corner}_latency.rpt w]
puts $stream [format "mean register clock latency %.1f ps" [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
puts $stream [format "mean early register clock latency %.1f ps" [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
close $stream
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# The fast view carries the early clock-to-output arrivals, since hold is
# signed off at FF, and the other views the late ones.
source flow/view_tables.tcl
write_boundary_tables $view_dir/${design}_$corner.lib [expr {$process eq "FF" ? "min" : "max"}]
