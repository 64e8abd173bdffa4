source flow/common.tcl
source flow/$::env(LEVEL)/hold.tcl

# Hold repair on the routed and extracted database by threshold voltage
# swaps alone. A cell of another threshold voltage has the same outline and
# pins in this kit, so no wire changes.
set ::clock_tree_built 1
load_stage 5_3_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]

# the routed wires, which the ECO stage's swaps left as they were
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_3_eco_routed.spef
}
if {[file exists flow/$::env(LEVEL)/boundary_margin.tcl]} {
    source flow/$::env(LEVEL)/boundary_margin.tcl
}

# endpoints below the hold target at FF, and their summed shortfall
proc hold_ends {} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {$::hold_target - 0.001}]] {
        lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $ends
}
proc shortfall {} {
    set sum 0.0
    foreach {pin slack} [hold_ends] {
        set sum [expr {$sum + $::hold_target - $slack}]
    }
    return $sum
}
proc figures {} {
    return [format "setup %.1f ps at SS, hold %.1f ps at FF, %d endpoints below %.1f ps, %.1f ps short in all" \
        [worst_slack -max -corner ss] [worst_slack -min -corner ff] [expr {[llength [hold_ends]] / 2}] \
        $::hold_target [shortfall]]
}

# the same cell at the other threshold voltages
proc variants {inst} {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem tag]} {
        return {}
    }
    set found {}
    foreach other $::threshold_tags {
        if {$other eq $tag} continue
        set candidate [[ord::get_db] findMaster $stem$other]
        if {$candidate ne "NULL" && [$candidate getWidth] == [$master getWidth]} {
            lappend found $candidate
        }
    }
    return $found
}

# A swap is kept where it leaves the least shortfall, setup at SS no worse
# than before or than the floor, hold at FF no worse, and no new slew miss.
set swaps {}
proc try_swaps {inst} {
    global swaps setup_floor
    set original [$inst getMaster]
    set best $original
    set best_shortfall [shortfall]
    set setup [worst_slack -max -corner ss]
    set hold [worst_slack -min -corner ff]
    set slews [sta::max_slew_violation_count]
    foreach candidate [variants $inst] {
        $inst swapMaster $candidate
        set value [shortfall]
        if {$value < $best_shortfall - 0.01 && [worst_slack -max -corner ss] >= min($setup, $setup_floor) &&
                [worst_slack -min -corner ff] >= $hold && [sta::max_slew_violation_count] <= $slews} {
            set best $candidate
            set best_shortfall $value
        }
    }
    $inst swapMaster $best
    if {$best ne $original} {
        lappend swaps [list [$inst getName] [$original getName] [$best getName]]
        return 1
    }
    return 0
}

set before [figures]
puts "hold_eco: routed, $before"

# clock gates
# The gates are RVT, the tree's buffers LVT, so a gated branch reaches its
# registers later than the ungated tree, and a path from the ungated tree
# into it loses hold. A gate at another threshold voltage moves its whole
# branch.
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates [try_swaps $inst]
    }
}
puts "hold_eco: $gates clock gates swapped, [figures]"

# a cell of the clock network, which the tree's own trim leaves as it is
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# launch registers, then the other cells, of the paths below the target
# The names are read first, since a swap invalidates the timer's paths.
foreach round {registers logic} {
    set names {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {$hold_target - 0.001}]] {
        if {$round eq "registers"} {
            set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
            if {$cell ne ""} {
                lappend names [get_full_name $cell]
            }
            continue
        }
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne ""} {
                lappend names [get_full_name $cell]
            }
        }
    }
    set count 0
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [string match spare_* $name]} continue
        if {($round eq "registers") != [$master isSequential]} continue
        if {[clock_cell $inst]} continue
        incr count [try_swaps $inst]
    }
    puts "hold_eco: $count $round swapped, [figures]"
}

set stream [open $build_dir/5_4_hold_swaps.txt w]
foreach swap $swaps {
    puts $stream $swap
}
close $stream
set report [open $build_dir/5_4_hold.rpt w]
puts $report "hold swaps on the extracted wires of $build_dir/5_3_eco.odb, target $hold_target ps"
puts $report "before: $before"
puts $report "after:  [figures]"
puts $report "[llength $swaps] cells swapped in [expr {[clock seconds] - $start}] s, $gates of them clock gates"
close $report
puts [exec cat $build_dir/5_4_hold.rpt]

# every net with two or more pins keeps its wires
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "hold_eco: [$net getName] has no wires"
    }
}
save_stage 5_4_hold
