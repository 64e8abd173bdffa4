source flow/common.tcl

# One corner a session, since with several loaded every view takes the slow
# clock-to-output. The model leaves out the clock port's driving cell, which
# write_timing_model would otherwise count into every arc. Before the tree the
# clock nets are ideal, or the clock gates driving thousands of unbuffered
# flops would count as 13 ns of insertion delay.
set corner $::env(CORNER)
read_db $build_dir/3_place.odb
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1140
foreach lib [concat [cell_libs [string toupper $corner]] $macro_libs] {
    read_liberty $lib
}
set_flow_settings
read_constraints
set_drive 0 [get_ports clk]
set_ideal_network [concat [get_ports clk] [get_pins -hierarchical */GCLK]]
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
