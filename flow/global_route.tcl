source flow/common.tcl

set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

# capacity
source flow/$::env(LEVEL)/route.tcl

pin_access
set start [clock seconds]
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
puts "global_route: routed in [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts [format "routed %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

# repair on routed parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
set start [clock seconds]
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin $grt_hold_margin -verbose
puts "global_route: timing repair took [expr {[clock seconds] - $start}] s"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

# antennas
# The kit's LEFs carry no antenna rules and no diode, so there is nothing to
# repair, and a violation here means the rules were changed.
set antennas [check_antennas -report_file $build_dir/5_1_antenna.rpt]
if {$antennas > 0} {
    error "global_route: $antennas nets break the antenna rules, and the kit has no diode"
}

# reports
estimate_parasitics -global_routing
report_placement_timing $build_dir/5_1_grt_timing.rpt
foreach corner {ss ff} {
    puts [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
save_stage 5_1_grt
