source flow/common.tcl

# Repair on the global route puts repeaters on the long partition buses in
# margins where no logic stood at placement (top-route-7: wire8431 at
# (520.29, 200.21) um, over 30 um from every spare). Groups are added here at
# the logic cell furthest from any group until every logic cell lies within
# the reach of one, as at placement, into free sites only, and the new nets
# are routed incrementally.
set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
source flow/hpcd/route.tcl
source flow/spare_group.tcl
source flow/hpcd/spares.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# groups of the placement stage, from its list
set stream [open $build_dir/spares.rpt]
set listing [read $stream]
close $stream
set anchors {}
set groups 0
foreach {line x y} [regexp -all -inline -line {^group \d+ at (\S+) (\S+) um$} $listing] {
    lappend anchors [list $x $y]
    incr groups
}
if {$groups == 0} {
    error "repair spares: $build_dir/spares.rpt lists no group"
}

# logic cells, by centre, and their distance to the nearest group
set cells {}
set distances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(spare_|revision_high_)} [$inst getName]] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach anchor $anchors {
        lassign $anchor ax ay
        set nearest [expr {min($nearest, hypot($ax - $cx, $ay - $cy))}]
    }
    lappend cells [list $cx $cy [$inst getName]]
    lappend distances $nearest
}

set added {}
while 1 {
    set worst 0.0
    set worst_index -1
    set index 0
    foreach distance $distances {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $spare_reach} break
    lassign [lindex $cells $worst_index] ax ay name
    lappend added [list $ax $ay]
    puts [format "repair spares: group at %s (%.2f, %.2f) um, %.1f um from the nearest group" $name $ax $ay $worst]
    set distances [lmap cell $cells distance $distances {
        expr {min($distance, hypot([lindex $cell 0] - $ax, [lindex $cell 1] - $ay))}
    }]
}

# New cells start at their group's point and are legalized with every other
# cell held in place. A spare flop is clocked from the nearest leaf of the
# ungated register tree, since the tree is already built.
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_regs [$net getName]]} {
        set driver [$net getFirstOutput]
        lappend leaves $net [lrange [$driver getAvgXY] 1 2]
    }
}
if {![llength $leaves]} {
    error "repair spares: the register tree has no leaf net"
}
proc nearest_leaf {x y} {
    set best ""
    foreach {net point} $::leaves {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
        $inst setPlacementStatus FIRM
    }
}
set new_cells {}
set group $groups
foreach anchor $added {
    lassign $anchor ax ay
    set x [expr {round($ax * $dbu)}]
    set y [expr {round($ay * $dbu)}]
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    set leaf [nearest_leaf $x $y]
    foreach {role cell} $spare_group {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        set inst [odb::dbInst_create $block $master spare_${group}_$role]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        if {$role eq "low"} {
            [$inst findITerm L] connect $tie_net
        } elseif {$role ne "high"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {[[$iterm getMTerm] getName] eq "CLK" ? $leaf : $tie_net}]
                }
            }
        }
        lappend new_cells $group $inst
    }
    incr group
}
if {[llength $added]} {
    detailed_placement -max_displacement {10 10}
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
set listing [string trimright $listing]
foreach {group inst} $new_cells {
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_spares.rpt
check_placement -verbose
check_supplies

# the placement's list with the new groups, for the spare check
set index 0
foreach anchor $added {
    set group [expr {$groups + $index}]
    append listing [format "\ngroup %d at %.2f %.2f um" $group {*}$anchor]
    foreach {member inst} $new_cells {
        if {$member != $group} continue
        lassign [$inst getLocation] px py
        append listing [format "\n%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $px] [microns $py]]
    }
    incr index
}
set stream [open $build_dir/5_1_spares.rpt w]
puts $stream $listing
close $stream
puts [format "repair spares: %d groups added to %d, %d cells" [llength $added] $groups [expr {[llength $new_cells] / 2}]]

save_stage 5_1_grt
