source flow/common.tcl

set ::clock_tree_built 1
load_stage 5_2_route
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
source flow/$::env(LEVEL)/route.tcl
set block [ord::get_db_block]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_routed.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_3_eco_routed.spef
}
proc report_eco {when} {
    foreach corner {ss ff} {
        puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $when $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    puts "$when: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_eco routed

# every swap below, the clock trim's too, is measured against this
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [$inst getMaster]
}

# the level's own clock trim and margins come before the data paths are repaired
foreach hook {clock_trim boundary_margin} {
    if {[file exists flow/$::env(LEVEL)/$hook.tcl]} {
        source flow/$::env(LEVEL)/$hook.tcl
    }
}

# threshold voltage swaps
# A cell of another threshold voltage has the same outline and pins, so a
# swap needs no new wires. Other repairs change the placement, and
# detailed_route on a database that keeps most of its wires ran its first
# pass over every net with about a million violations, so they are left to a
# full route. The resizer needs an incremental global route, which drops the
# wires of every net it touches, so this session only finds the swaps and
# flow/eco_apply.tcl makes them on the routed database as it was.
if {[worst_slack -max -corner ss] < 0} {
    global_route -start_incremental
    set start [clock seconds]
    repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp -verbose
    puts "eco: repair took [expr {[clock seconds] - $start}] s"
}

# registers at the ends of failing paths
# The resizer's swaps leave registers alone. A register of the same outline
# at a lower threshold voltage launches sooner and needs less setup time, so
# each one at either end of a failing path is swapped, and the swap is kept
# only if the total negative slack at SS shrinks and hold at FF stays met.
set faster_vt {_R _L _L _SL}
set register_swaps 0
foreach path [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 100 -sort_by_slack] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set name [$master getName]
        set suffix [lindex [regexp -inline {_[A-Z]+$} $name] 0]
        if {![dict exists $faster_vt $suffix]} continue
        set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $suffix]][dict get $faster_vt $suffix]]
        if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} continue
        set total [total_negative_slack -max -corner ss]
        set hold [worst_slack -min -corner ff]
        $inst swapMaster $faster
        if {[total_negative_slack -max -corner ss] > $total && [worst_slack -min -corner ff] >= min(0.0, $hold)} {
            incr register_swaps
        } else {
            $inst swapMaster $master
        }
    }
}
puts "eco: $register_swaps registers swapped to a lower threshold voltage"

# drivers of nets over the slew limit
# Detailed routing can give a long net more slew than its global route
# showed. Its driver takes the lower threshold voltage of the same outline,
# which drives harder, where setup at SS and hold at FF stay met or no worse.
set slew_swaps 0
tee -variable slew_report -quiet {report_check_types -max_slew -violators}
set drivers {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.e-]+\s+[0-9.e-]+\s+-[0-9.e-]+ \(VIOLATED\)} $slew_report] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {$cell ni $drivers} {
            lappend drivers $cell
        }
    }
}
foreach cell $drivers {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$master getName]
    set suffix [lindex [regexp -inline {_[A-Z]+$} $name] 0]
    if {[$master isBlock] || ![dict exists $faster_vt $suffix]} continue
    set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $suffix]][dict get $faster_vt $suffix]]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} continue
    set violations [sta::max_slew_violation_count]
    set setup [worst_slack -max -corner ss]
    set hold [worst_slack -min -corner ff]
    $inst swapMaster $faster
    if {[sta::max_slew_violation_count] < $violations && [worst_slack -max -corner ss] >= min(0.0, $setup) \
            && [worst_slack -min -corner ff] >= min(0.0, $hold)} {
        incr slew_swaps
    } else {
        $inst swapMaster $master
    }
}
puts "eco: $slew_swaps drivers of nets over the slew limit swapped to a lower threshold voltage"

set swaps [open $build_dir/5_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name]} {
        error "eco: the repair added $name"
    }
    set before [dict get $routed $name]
    if {$before ne [$inst getMaster]} {
        if {[$before getWidth] != [[$inst getMaster] getWidth]} {
            error "eco: $name changed from [$before getName] to [[$inst getMaster] getName] and its outline"
        }
        puts $swaps [list $name [[$inst getMaster] getName]]
    }
}
close $swaps
report_eco swapped
