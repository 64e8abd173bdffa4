source flow/common.tcl

load_stage 3_1_global_place

# scan chains by location
source flow/scan_stitch.tcl

set_routing_layers -signal M2-$max_signal_layer -clock M2-$max_signal_layer

# port buffers, electrical repair and legal rows
# A level may allow legalization a longer move than the default 27 um.
set displacement [expr {[info exists place_max_displacement] ? [list -max_displacement $place_max_displacement] : {}}]
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement {*}$displacement

# setup repair
# CI can skip it with PLACE_REPAIR_TIMING=0, since it is the slow part of the
# stage. The 10 ps margin covers what legalization and the tree take back.
set repair_setup [expr {[info exists ::env(PLACE_REPAIR_TIMING)] ? $::env(PLACE_REPAIR_TIMING) : 1}]
if {$repair_setup} {
    estimate_parasitics -placement
    set start [clock seconds]
    repair_timing -setup -setup_margin 10 -verbose
    puts "place: setup repair took [expr {[clock seconds] - $start}] s"
    detailed_placement {*}$displacement
    optimize_mirroring
}

check_placement -verbose
global_connect
check_macros
check_supplies

estimate_parasitics -placement
report_placement_timing $build_dir/3_place_timing.rpt
save_stage 3_place
