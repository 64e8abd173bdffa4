source flow/common.tcl

set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set start [clock seconds]
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -verbose 1
puts "detail_route: routed in [expr {[clock seconds] - $start}] s"

# antennas, as at global route
set antennas [check_antennas -report_file $build_dir/5_2_antenna.rpt]
if {$antennas > 0} {
    error "detail_route: $antennas nets break the antenna rules, and the kit has no diode"
}

# every net with two or more pins has wires
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "detail_route: [llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
}

set markers [regexp -all -line {^\s*violation type:} [exec cat $build_dir/5_2_route_drc.rpt]]
puts "detail_route: $markers router violations"
report_design_area
save_stage 5_2_route
