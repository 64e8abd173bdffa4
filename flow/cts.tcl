source flow/common.tcl

load_stage 3_place
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

# macro clock pins off the clock nets
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their pins are left out of the build and hung on
# the register tree afterwards.
set block [ord::get_db_block]
set port_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend port_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set macro_clock_terms {}
set term_roots {}
foreach inst [macro_insts] {
    foreach term [$inst getITerms] {
        if {[$term getNet] in $port_nets} {
            lappend macro_clock_terms $term
            dict set term_roots $term [$term getNet]
            $term disconnect
        }
    }
}
puts "cts: [llength $macro_clock_terms] macro clock pins taken off the tree"

# tree
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M4 to M6, where M5 has 19. Dummy loads are left out, because with both
# corners loaded the builder finds no master for them (CTS-0118). Levels are
# balanced across the clock gates, since without it two decoder stages were
# clocked 68 ps apart and their path missed setup by 24 ps after routing.
set_wire_rc -clock -layer M5
set tag [lindex $threshold_tags 0]
set start [clock seconds]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$tag \
    -buf_list [list BUFx4_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag BUFx12_ASAP7_75t_$tag] \
    -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# macros onto the register tree
# Each macro clock pin loads its net with 25 fF, as much as 50 flops, so
# every macro gets a BUFx12 of its own beside the pin. Its input joins the
# ungated tree net of the same clock, driven from within 80 um, that lets the
# macro switch closest to 50 ps ahead of the mean register clock. A hardened
# block is aimed ahead of that mean by its own insertion delay instead, so
# that its registers and the top's see the edge together. The reads that start
# at the macros are the longest paths of the block, and their address and
# data inputs keep over 80 ps of setup slack, so the early clock is useful
# skew. It also gives the macro inputs their hold margin. The first choice
# takes the buffer and its stub as 30 ps plus 0.5 ps/um, and the second
# corrects that by what the first one measured.
proc ungated_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

proc sta_pin {term} {
    return [get_pins [string map {\\ ""} [[$term getInst] getName]]/[[$term getMTerm] getName]]
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - 50}]

set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set root [ungated_root $net]
    if {$root ne ""} {
        lappend taps $net [list {*}[lrange [$driver getAvgXY] 1 2] [get_property [sta_pin $driver] arrival_max_rise] $root]
    }
}
if {![llength $taps]} {
    error "cts: the tree has no ungated buffer"
}

# insertion delay of each hardened block, from its routed clock report
set block_latency {}
if {[info exists level_clock_reports]} {
    foreach {master report} $level_clock_reports {
        set stream [open $report]
        set text [read $stream]
        close $stream
        if {![regexp {mean register clock latency ([0-9.]+) ps} $text -> latency]} {
            error "cts: $report gives no mean register clock latency"
        }
        dict set block_latency $master $latency
    }
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$tag]
set hung {}
foreach inst [macro_insts] {
    set terms {}
    foreach term $macro_clock_terms {
        if {[$term getInst] eq $inst} {
            lappend terms $term
        }
    }
    if {![llength $terms]} continue
    set index [expr {[llength $hung] / 2}]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    lassign [lrange [[lindex $terms 0] getAvgXY] 1 2] pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block clknet_macro_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    foreach term $terms {
        $term connect $macro_net
    }
    lappend hung $buffer [lindex $terms 0]
    set master [[$inst getMaster] getName]
    dict set aims $buffer [expr {[dict exists $block_latency $master] ?
        $target + 50 - [dict get $block_latency $master] : $target}]
}

set corrections {}
foreach pass {first second} {
    foreach {buffer term} $hung {
        lassign [lrange [$term getAvgXY] 1 2] pin_x pin_y
        set correction [expr {[dict exists $corrections $buffer] ? [dict get $corrections $buffer] : 0}]
        set best ""
        set aim [dict get $aims $buffer]
        foreach {net tap} $taps {
            lassign $tap x y arrival root
            if {$root ne [dict get $term_roots $term]} continue
            set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            set estimate [expr {$arrival + 30 + 0.5 * $distance + $correction}]
            set cost [expr {$distance > 80 ? 1e6 + $distance : abs($estimate - $aim)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_estimate $estimate
            }
        }
        if {$best eq ""} {
            error "cts: no tree net of [[dict get $term_roots $term] getName] for [$buffer getName]"
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne $best} {
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $best
        }
        dict set estimates $buffer [expr {$best_estimate - $correction}]
    }
    estimate_parasitics -placement
    foreach {buffer term} $hung {
        set arrival [get_property [sta_pin $term] arrival_max_rise]
        dict set corrections $buffer [expr {$arrival - [dict get $estimates $buffer]}]
        puts [format "cts: %s pass, %s from %s on %s, clock at %.1f ps, aimed at %.1f ps" $pass \
            [get_full_name [sta_pin $term]] [$buffer getName] [[[$buffer findITerm A] getNet] getName] \
            $arrival [dict get $aims $buffer]]
    }
}

# A level may feed the clock pins of its hardened blocks by trunks of its own.
if {[file exists flow/$design/block_clocks.tcl]} {
    source flow/$design/block_clocks.tcl
}

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# setup, then hold with margin
# The 12 ps hold margin covers the fast corner's extraction and the few
# picoseconds that flat timing of the top adds inside the block.
set start [clock seconds]
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 12 -verbose
puts "cts: timing repair took [expr {[clock seconds] - $start}] s"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# reports
estimate_parasitics -placement
report_placement_timing $build_dir/4_cts_timing.rpt
foreach corner {ss ff} {
    puts [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
tee -file $build_dir/4_cts_clock.rpt -quiet {report_clock_skew -setup -digits 1}
tee -file $build_dir/4_cts_clock.rpt -append -quiet {report_clock_skew -hold -digits 1}
tee -file $build_dir/4_cts_clock.rpt -append -quiet {report_clock_latency -include_internal_latency -digits 1}
puts [exec cat $build_dir/4_cts_clock.rpt]
save_stage 4_cts
