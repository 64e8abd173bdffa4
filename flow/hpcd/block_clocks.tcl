# clock structure of the top
# The partitions' registers sit about 280 ps behind their clock pin at SS, as
# the partition's timing view sees it without a driving cell. Their pins are
# therefore fed first, by trunks straight from the clock port, and
# the top's own tree is delayed at its root until the mean of the top's
# registers is as late as the partitions' registers, which all see the edge
# together. The framer
# registers in the output strip lie furthest from the port, so they take a
# trunk of their own from the point of that delay line that brings them to
# the top's mean.
set port_term [$block findBTerm clk]
set port_net [$port_term getNet]
set port_box [[lindex [$port_term getBPins] 0] getBBox]
set port_x [expr {[microns [$port_box xMax]] + 2.0}]
set port_y [microns [$port_box yMin]]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$tag]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$tag]
set stage_um 90.0
set centres {}
foreach inst [macro_insts fakeram_256x64] {
    lappend centres [microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
}
set column_x [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]

proc new_buffer {master name x y input} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block clknet_$name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Buffers at equal steps of at most stage_um along a path of corner points,
# the first at its start. Returns the last buffer's output net.
proc build_trunk {source points name} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set stages [expr {max(1, int(ceil($length / $::stage_um)))}]
    set net $source
    for {set step 0} {$step < $stages} {incr step} {
        set along [expr {$step * $length / $stages}]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$along <= $leg} {
                set fraction [expr {$leg > 0 ? $along / $leg : 0}]
                set x [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}]
                set y [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]
                break
            }
            set along [expr {$along - $leg}]
        }
        set net [new_buffer $::trunk_master ${name}_$step $x $y $net]
    }
    return [list $net $stages $length]
}

# Spare flops are clocked but carry no data, so they count for no aim.
proc is_top_register {pin} {
    set cell [get_cells -of_objects $pin]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    return [expr {![string match ICG* [$master getName]] && ![$master isBlock] &&
        ![string match spare_* [get_full_name $cell]]}]
}

proc top_register_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[is_top_register $pin]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# the tree's root buffers, before anything else joins the port net
set root_loads {}
foreach term [$port_net getITerms] {
    if {[$term isInputSignal]} {
        lappend root_loads $term
    }
}

# partition trunks
# Each runs from the port to 3 um above the partition's pin edge, along that
# margin or channel, and down to the pin's own buffer.
set partition_latency 0.0
foreach {buffer term} $hung {
    set master [[[$term getInst] getMaster] getName]
    if {![dict exists $block_latency $master]} continue
    set partition_latency [dict get $block_latency $master]
    lassign [lrange [$term getAvgXY] 1 2] pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set edge_y [expr {$pin_y + 3.0}]
    set points [list [list $port_x $port_y] [list $port_x $edge_y] [list $pin_x $edge_y] [list $pin_x $pin_y]]
    if {$pin_y > $port_y} {
        # north of the port, the trunk climbs the hub's cell column between the stacks
        set points [linsert $points 1 [list $column_x $port_y]]
        lset points 2 [list $column_x $edge_y]
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    lassign [build_trunk $port_net $points [$buffer getName]_trunk] end stages length
    $input connect $end
    puts [format "cts: trunk to %s from the port, %d buffers over %.0f um" \
        [get_full_name [sta_pin $term]] $stages $length]
}

estimate_parasitics -placement
set latest 0.0
foreach {buffer term} $hung {
    if {[dict exists $block_latency [[[$term getInst] getMaster] getName]]} {
        set arrival [get_property [sta_pin $term] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set stages {}
        set step 0
        while {[set trunk [$block findInst [$buffer getName]_trunk_$step]] ne "NULL"} {
            lappend stages [format %.1f [get_property [sta_pin [$trunk findITerm A]] arrival_max_rise]]
            incr step
        }
        puts [format "cts: %s clocked at %.1f ps, trunk inputs at %s ps" [get_full_name [sta_pin $term]] $arrival [join $stages ", "]]
    }
}

# The nearer partitions wait at the port for the furthest, so that every
# partition's registers see the edge at the same time as the top's.
foreach {buffer term} $hung {
    if {![dict exists $block_latency [[[$term getInst] getMaster] getName]]} continue
    set first [[$block findInst [$buffer getName]_trunk_0] findITerm A]
    set count 0
    while {[get_property [sta_pin $term] arrival_max_rise] < $latest - 6.0 && $count < 16} {
        set net [new_buffer $delay_master [$buffer getName]_wait_$count \
            [expr {$port_x + 0.6 * $count}] [expr {$port_y - 1.0}] [$first getNet]]
        $first disconnect
        $first connect $net
        incr count
        estimate_parasitics -placement
    }
    puts [format "cts: %s waits %d buffers, clocked at %.1f ps" [get_full_name [sta_pin $term]] $count \
        [get_property [sta_pin $term] arrival_max_rise]]
}

# delay line at the tree's root
set aim [expr {$latest + $partition_latency}]
set delay_taps [list $port_net]
set mean [top_register_mean]
puts [format "cts: top registers at %.1f ps, partition registers up to %.1f ps" $mean $aim]
while {$mean < $aim - 4.0 && [llength $delay_taps] <= 24} {
    set index [llength $delay_taps]
    set previous [lindex $delay_taps end]
    set net [new_buffer $delay_master clock_delay_$index [expr {$port_x + 0.6 * $index}] [expr {$port_y + 1.0}] $previous]
    foreach term $root_loads {
        $term disconnect
        $term connect $net
    }
    lappend delay_taps $net
    estimate_parasitics -placement
    set mean [top_register_mean]
}
puts [format "cts: delay line of %d buffers, top registers at %.1f ps" [expr {[llength $delay_taps] - 1}] $mean]

# The placement estimate put the partition pins of top-route-2 about 90 ps
# later than extraction did (P1's pin at 294 ps against 202 ps in flat
# timing), and its partitions' registers ended about 110 ps ahead of the
# top's. The line is therefore measured again on a trial global route, and
# loses from its start as many buffers as it overshoots by there.
global_route -allow_congestion
estimate_parasitics -global_routing
set routed_latest 0.0
foreach {buffer term} $hung {
    if {[dict exists $block_latency [[[$term getInst] getMaster] getName]]} {
        set routed_latest [expr {max($routed_latest, [get_property [sta_pin $term] arrival_max_rise])}]
    }
}
set routed_mean [top_register_mean]
set count [expr {[llength $delay_taps] - 1}]
set dropped 0
if {$count > 1} {
    set first [get_property [sta_pin [[$block findInst clock_delay_1] findITerm A]] arrival_max_rise]
    set last [get_property [sta_pin [[$block findInst clock_delay_$count] findITerm Y]] arrival_max_rise]
    set step [expr {($last - $first) / $count}]
    set excess [expr {$routed_mean - $routed_latest - $partition_latency}]
    set dropped [expr {max(0, min($count - 1, int(floor($excess / $step + 0.5))))}]
    for {set index 1} {$index <= $dropped} {incr index} {
        set inst [$block findInst clock_delay_$index]
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    if {$dropped} {
        [[$block findInst clock_delay_[expr {$dropped + 1}]] findITerm A] connect $port_net
        set delay_taps [concat [list $port_net] [lrange $delay_taps [expr {$dropped + 1}] end]]
    }
    puts [format "cts: on the trial route the top registers are at %.1f ps and the partition pins up to %.1f ps, %.1f ps a line buffer; %d buffers dropped" \
        $routed_mean $routed_latest $step $dropped]
}
estimate_parasitics -placement

# framer strip
# The strip's registers are the only fixed flops but the spares. Their leaf
# drivers move to the end of a trunk that runs down from the port to the
# margin above P0, west along it and down the strip; the trunk's input takes
# the delay line tap that brings the strip nearest the mean. Spare flops are
# fixed as well and must be left out, or the leaf drivers of the whole top
# hang on the strip trunk.
set strip_registers {}
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || ![[$inst getMaster] isSequential]} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    lappend strip_registers $inst
    set driver [[$clock_term getNet] getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $leaf_drivers [$driver getInst]] < 0} {
        lappend leaf_drivers [$driver getInst]
    }
}
if {[llength $strip_registers]} {
    set ys {}
    set xs {}
    foreach inst $leaf_drivers {
        lappend xs [microns [[$inst getBBox] xMin]]
        lappend ys [microns [[$inst getBBox] yMin]]
    }
    set strip_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set strip_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set margin_y [expr {[microns [[[$block findInst u_part0] getBBox] yMax]] + 3.0}]
    set points [list [list $port_x $port_y] [list $port_x $margin_y] [list $strip_x $margin_y] [list $strip_x $strip_y]]
    lassign [build_trunk $port_net $points strip_trunk] end stages length
    set first [$block findInst strip_trunk_0]
    set old_inputs {}
    foreach inst $leaf_drivers {
        set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
        lappend old_inputs [$input getNet]
        $input disconnect
        $input connect $end
    }

    # tree buffers left without loads
    set removed 0
    set nets $old_inputs
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$net getITermCount] != 1 || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set upper [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        lappend nets $upper
    }

    set best ""
    foreach tap $delay_taps {
        set input [$first findITerm A]
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
        set arrivals {}
        foreach inst $strip_registers {
            lappend arrivals [get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise]
        }
        set strip_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set mean [top_register_mean]
        if {$best eq "" || abs($strip_mean - $mean) < $best_cost} {
            set best $tap
            set best_cost [expr {abs($strip_mean - $mean)}]
        }
    }
    set input [$first findITerm A]
    $input disconnect
    $input connect $best
    estimate_parasitics -placement

    # from the end of the line, the strip may still wait a few buffers
    proc strip_arrivals {} {
        set arrivals {}
        foreach inst $::strip_registers {
            lappend arrivals [get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise]
        }
        return $arrivals
    }
    set count 0
    while {$count < 8} {
        set arrivals [strip_arrivals]
        if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] >= [top_register_mean] - 8.0} break
        set net [new_buffer $delay_master strip_wait_$count [expr {$port_x + 0.6 * $count}] \
            [expr {$port_y - 2.0}] [$input getNet]]
        $input disconnect
        $input connect $net
        incr count
        estimate_parasitics -placement
    }
    set arrivals [strip_arrivals]
    puts [format "cts: strip trunk of %d buffers over %.0f um from %s after %d waiting buffers to %d leaf drivers (%d tree buffers removed), strip registers %.1f to %.1f ps, top mean %.1f ps" \
        $stages $length [$best getName] $count [llength $leaf_drivers] $removed \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [top_register_mean]]
}
