# run alone, the script reads stage SCAN_FROM and writes stage SCAN_TO
if {[ord::get_db_block] eq "NULL"} {
    source flow/common.tcl
    read_db $build_dir/$::env(SCAN_FROM).odb
    set scan_output $build_dir/$::env(SCAN_TO).odb
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    set start $net
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$start getName] has no driver"
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* {set net [[$inst findITerm CLK] getNet]}
            BUF* {set net [[$inst findITerm A] getNet]}
            default {error "clock net [$start getName] is driven by [$inst getName], not a gate or buffer"}
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Serpentine of columns from west to east, down the first column and up the
# next. The column width sqrt(3 A / n) balances the mean step across a column
# against the mean step along it for n flops spread over an area A.
proc serpentine {flops} {
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - $left) * ($top - $bottom)}]
    set width [expr {max(1.0, sqrt(3 * $area / [llength $flops]))}]
    set keyed {}
    foreach inst $flops x $xs y $ys {
        set column [expr {int(($x - $left) / $width)}]
        set along [expr {$column % 2 ? $y - $bottom : $top - $y}]
        lappend keyed [list [expr {wide($column) * 100000000 + $along}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend order [lindex $item 1]
    }
    return $order
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set found {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend found [concat [list $item] $rest]
        }
    }
    return $found
}

proc new_inst {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# The work runs in a procedure, so that a stage sourcing this file keeps its
# own variables.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set chain_count 4
    set cell_tag [lindex $::threshold_tags 0]
    set scan_enable [[$block findBTerm scan_en] getNet]

    # scan flops by clock domain
    set domains {}
    set clock_of {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $clock_of $net]} {
            dict set clock_of $net [clock_port $net]
        }
        dict lappend domains [dict get $clock_of $net] $inst
    }

    # partitions close every chain, so their clock domain goes last
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm scan_in\[0\]] ne "NULL"} {
            lappend partitions $inst
        }
    }
    set partition_clock {}
    if {[llength $partitions]} {
        set partition_clock [clock_port [[[lindex $partitions 0] findITerm clk] getNet]]
    }
    set domain_order [lsort [dict keys $domains]]
    if {$partition_clock in $domain_order} {
        set domain_order [concat [lsearch -all -inline -not -exact $domain_order $partition_clock] $partition_clock]
    }

    # The domains in that order, each in its own serpentine, form one list that
    # is cut into four runs of equal length, so a domain change falls into as
    # few chains as possible.
    set flops {}
    foreach domain $domain_order {
        lappend flops {*}[serpentine [dict get $domains $domain]]
    }
    set count [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $count / $chain_count}]
        set last [expr {($chain + 1) * $count / $chain_count - 1}]
        set elements {}
        foreach inst [lrange $flops $first $last] {
            lappend elements [list flop $inst]
        }

        # the partitions' chains of the same number, in the order of least wire
        # from the last flop to scan_out
        set start [centre [lindex $flops $last]]
        set finish [centre [$block findBTerm scan_out\[$chain\]]]
        set best {}
        foreach visit [permutations $partitions] {
            set here $start
            set wire 0
            foreach inst $visit {
                set wire [expr {$wire + [distance $here [centre [$inst findITerm scan_in\[$chain\]]]]}]
                set here [centre [$inst findITerm scan_out\[$chain\]]]
            }
            set wire [expr {$wire + [distance $here $finish]}]
            if {$best eq "" || $wire < $best_wire} {
                set best $visit
                set best_wire $wire
            }
        }
        foreach inst $best {
            lappend elements [list partition $inst]
        }
        lappend chains $elements
    }

    # stitch
    # A chain that changes domain gets a lockup latch, transparent while the
    # launching clock is low, so the receiving flop still sees the old bit at a
    # coincident edge of its own clock.
    set stitch_order {}
    set latches 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        set previous_point [centre [$block findBTerm scan_in\[$chain\]]]
        set span 0
        set previous_domain {}
        set previous_clock NULL
        set previous_place {}
        set length 0
        foreach element [lindex $chains $chain] {
            lassign $element kind inst
            if {$kind eq "flop"} {
                set clock [[$inst findITerm CLK] getNet]
                set input [$inst findITerm SI]
                set in_point [centre $inst]
                set out_point $in_point
            } else {
                set clock [[$inst findITerm clk] getNet]
                set input [$inst findITerm scan_in\[$chain\]]
                set in_point [centre $input]
                set out_point [centre [$inst findITerm scan_out\[$chain\]]]
            }
            set span [expr {$span + [distance $previous_point $in_point]}]
            set previous_point $out_point
            set domain [dict get $clock_of $clock]

            if {$previous_domain ne "" && $domain ne $previous_domain} {
                set latch [new_inst DLLx1_ASAP7_75t_$cell_tag scan_lockup_$chain\_$latches [lrange $previous_place 0 1]]
                [$latch findITerm D] connect $previous
                [$latch findITerm CLK] connect $previous_clock
                set previous [new_net [$latch getName]_q]
                [$latch findITerm Q] connect $previous
                lappend stitch_order "$chain latch [$latch getName] $previous_domain"
                incr latches
            }

            $input disconnect
            $input connect $previous
            if {$kind eq "flop"} {
                set previous [[$inst findITerm QN] getNet]
                lappend stitch_order "$chain flop [$inst getName] $domain"
                incr length
            } else {
                set output [$inst findITerm scan_out\[$chain\]]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [new_net [$inst getName]_scan_out_$chain]
                    $output connect $previous
                }
                lappend stitch_order "$chain partition [$inst getName] $domain"
            }
            set previous_domain $domain
            set previous_clock $clock
            set previous_place [$inst getLocation]
        }

        # Synthesis drives scan_out from the tie through a buffer. A chain that
        # ends on a flop leaves through an AND with scan_en instead, so the port
        # stays 0 in functional mode as in the RTL. A partition's port is gated
        # already, so a buffer does there.
        set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
        set driver [[$port_net getFirstOutput] getInst]
        set tie NULL
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set tie [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
        }
        if {$tie eq "NULL" || ![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$driver getName], not by the tie of the RTL"
        }
        odb::dbInst_destroy $driver
        if {[[output_net $tie] getITermCount] <= 1} {
            odb::dbInst_destroy $tie
        }
        if {$kind eq "flop"} {
            set gate [new_inst AND2x2_ASAP7_75t_$cell_tag scan_out_gate_$chain $previous_place]
            [$gate findITerm A] connect $previous
            [$gate findITerm B] connect $scan_enable
        } else {
            set pin [[$block findBTerm scan_out\[$chain\]] getBBox]
            set gate [new_inst BUFx2_ASAP7_75t_$cell_tag scan_out_buffer_$chain [list [$pin xMin] [$pin yMin]]]
            [$gate findITerm A] connect $previous
        }
        [$gate findITerm Y] connect $port_net
        set span [expr {$span + [distance $previous_point [centre [$block findBTerm scan_out\[$chain\]]]]}]
        puts [format "scan stitch: chain %d has %d flops of its own and %d partition chains, %.0f um from pin to pin" \
            $chain $length [llength [lsearch -all -index 0 [lindex $chains $chain] partition]] [microns $span]]
    }
    set report [open $::build_dir/scan_chains.rpt w]
    puts $report [join $stitch_order "\n"]
    close $report
    puts "scan stitch: $count flops on $chain_count chains, $latches lockup latches"
}

stitch_scan_chains

if {[info exists scan_output]} {
    write_db $scan_output
}
