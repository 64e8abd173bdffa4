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
# which drives harder, where the net's worst slew falls and setup at SS and
# hold at FF stay met or no worse. The net may still be over the repair
# limit, which lies well below the library's.
proc net_slew {cell} {
    set worst 0.0
    foreach driver [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
            foreach property {slew_max_rise slew_max_fall} {
                set worst [expr {max($worst, [get_property $pin $property])}]
            }
        }
    }
    return $worst
}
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
    set slew [net_slew $cell]
    set setup [worst_slack -max -corner ss]
    set hold [worst_slack -min -corner ff]
    $inst swapMaster $faster
    if {[net_slew $cell] < $slew && [worst_slack -max -corner ss] >= min(0.0, $setup) \
            && [worst_slack -min -corner ff] >= min(0.0, $hold)} {
        incr slew_swaps
    } else {
        $inst swapMaster $master
    }
}
puts "eco: $slew_swaps drivers of nets over the slew limit swapped to a lower threshold voltage"

# buffers still over the slew limit
# A buffer or inverter that the swaps leave over the slew limit takes the
# next stronger cell of its family in place. The stronger cell
# keeps the origin and grows to the right, so it must not be mirrored in x,
# the row must be free beside it, and every wire end on its old pins must
# land on the new ones, so that the routed wires stay as they are. Other
# nets' wires over the added width are left to sign-off's router check.
proc fits_in_place {inst master} {
    if {[$inst getOrient] ni {R0 MX}} {
        return 0
    }
    lassign [$inst getLocation] x y
    set right [expr {$x + [$master getWidth]}]
    set top [expr {$y + [$master getHeight]}]
    set core [[ord::get_db_block] getCoreArea]
    if {$right > [$core xMax]} {
        return 0
    }
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {[$box xMin] < $right && [$box xMax] > $x && [$box yMin] < $top && [$box yMax] > $y} {
            return 0
        }
    }

    # wire ends inside the old outline, in the cell's own coordinates
    set old_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set mterm [$master findMTerm [[$iterm getMTerm] getName]]
        if {$mterm eq "NULL"} {
            return 0
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_POINT} continue
            lassign [$decoder getPoint] px py
            if {$px < [$old_box xMin] || $px > [$old_box xMax] || $py < [$old_box yMin] || $py > [$old_box yMax]} continue
            set cx [expr {$px - $x}]
            set cy [expr {[$inst getOrient] eq "MX" ? [$master getHeight] - ($py - $y) : $py - $y}]
            set inside 0
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {$cx >= [$shape xMin] && $cx <= [$shape xMax] && $cy >= [$shape yMin] && $cy <= [$shape yMax]} {
                        set inside 1
                    }
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

tee -variable slew_report -quiet {report_check_types -max_slew -violators}
set upsized {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.e-]+\s+[0-9.e-]+\s+-[0-9.e-]+ \(VIOLATED\)} $slew_report] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {$inst in $upsized || ![regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> family drive tag]} continue
        set stronger {}
        foreach lib [[ord::get_db] getLibs] {
            foreach candidate [$lib getMasters] {
                if {[regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_${tag}\$" [$candidate getName] -> other] && $other > $drive} {
                    lappend stronger [list $other $candidate]
                }
            }
        }
        set slew [net_slew $cell]
        set violations [sta::max_slew_violation_count]
        set setup [worst_slack -max -corner ss]
        set hold [worst_slack -min -corner ff]
        foreach candidate [lsort -integer -index 0 $stronger] {
            set bigger [lindex $candidate 1]
            if {![fits_in_place $inst $bigger]} continue
            $inst swapMaster $bigger
            if {[net_slew $cell] < $slew && [sta::max_slew_violation_count] <= $violations \
                    && [worst_slack -max -corner ss] >= min(0.0, $setup) \
                    && [worst_slack -min -corner ff] >= min(0.0, $hold)} {
                lappend upsized $inst
                puts [format "eco: %s from %s to %s in place, %.1f to %.1f ps" [$inst getName] [$master getName] \
                    [$bigger getName] $slew [net_slew $cell]]
                break
            }
            $inst swapMaster $master
        }
    }
}
puts "eco: [llength $upsized] drivers of nets over the slew limit made stronger in place"

set swaps [open $build_dir/5_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name]} {
        error "eco: the repair added $name"
    }
    set before [dict get $routed $name]
    if {$before ne [$inst getMaster]} {
        if {[$before getWidth] != [[$inst getMaster] getWidth] && $inst ni $upsized} {
            error "eco: $name changed from [$before getName] to [[$inst getMaster] getName] and its outline"
        }
        puts $swaps [list $name [[$inst getMaster] getName]]
    }
}
close $swaps
report_eco swapped
