source flow/common.tcl

load_stage 3_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spares go in after the last legalization of placement and after the scan
# stitch, into free sites only, so no placed cell moves and no chain takes
# a spare flop.
source flow/spare_group.tcl
source flow/$::env(LEVEL)/spares.tcl

# logic cells, by centre
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# seeds on a square lattice, each moved to the logic cell nearest to it
# within half a pitch, so that groups stand where the logic is and never
# over a macro or a partition
set half [expr {$spare_pitch / 2.0}]
set bins {}
foreach cell $cells {
    lassign $cell x y
    dict lappend bins [list [expr {int($x / $spare_pitch)}] [expr {int($y / $spare_pitch)}]] $cell
}
set anchors {}
for {set x [expr {[microns [$core xMin]] + $half}]} {$x < [microns [$core xMax]]} {set x [expr {$x + $spare_pitch}]} {
    for {set y [expr {[microns [$core yMin]] + $half}]} {$y < [microns [$core yMax]]} {set y [expr {$y + $spare_pitch}]} {
        set best {}
        set best_distance $half
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {int($x / $spare_pitch) + $dx}] [expr {int($y / $spare_pitch) + $dy}]]
                if {![dict exists $bins $key]} continue
                foreach cell [dict get $bins $key] {
                    lassign $cell cx cy
                    if {abs($cx - $x) > $half || abs($cy - $y) > $half} continue
                    set distance [expr {hypot($cx - $x, $cy - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $cell
                    }
                }
            }
        }
        if {$best ne ""} {
            lappend anchors $best
        }
    }
}
set lattice_groups [llength $anchors]

# more groups at the logic cell furthest from any group, until every logic
# cell lies within reach of one
set distances {}
foreach cell $cells {
    lassign $cell cx cy
    set nearest 1e9
    foreach anchor $anchors {
        lassign $anchor ax ay
        set nearest [expr {min($nearest, hypot($ax - $cx, $ay - $cy))}]
    }
    lappend distances $nearest
}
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
    set anchor [lindex $cells $worst_index]
    lappend anchors $anchor
    lassign $anchor ax ay
    set updated {}
    foreach cell $cells distance $distances {
        lassign $cell cx cy
        lappend updated [expr {min($distance, hypot($ax - $cx, $ay - $cy))}]
    }
    set distances $updated
}
puts [format "spares: %d groups on the %.1f um lattice, %d more to bring every logic cell within %.1f um" \
    $lattice_groups $spare_pitch [expr {[llength $anchors] - $lattice_groups}] $spare_reach]

# free sites, row by row
set site_width 0
set row_height 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
proc take {y x_min x_max} {
    global taken
    dict lappend taken $y [list $x_min $x_max]
}
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]
proc blocked_box {box} {
    global rows row_height first_row
    set y [expr {$first_row + (([$box yMin] - $first_row) / $row_height) * $row_height}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $rows $y] && $y + $row_height > [$box yMin]} {
            take $y [$box xMin] [$box xMax]
        }
    }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set grown [odb::Rect]
        $grown init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        set box $grown
    }
    blocked_box $box
}
foreach blockage [$block getBlockages] {
    blocked_box [$blockage getBBox]
}

# the free site nearest to a point that fits a width, within 10 um
proc free_site {x y width} {
    global rows taken row_height site_width dbu
    set best {}
    set best_cost 1e18
    foreach row_y [dict keys $rows] {
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy > 10 * $dbu || $dy >= $best_cost} continue
        set occupied [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
        foreach segment [dict get $rows $row_y] {
            lassign $segment row_min row_max orient
            set start $row_min
            foreach interval [concat $occupied [list [list $row_max $row_max]]] {
                lassign $interval used_min used_max
                set gap_end [expr {min($used_min, $row_max)}]
                if {$gap_end - $start >= $width} {
                    set left [expr {$x - $width / 2}]
                    set left [expr {max($start, min($left, $gap_end - $width))}]
                    set left [expr {$row_min + (($left - $row_min + $site_width - 1) / $site_width) * $site_width}]
                    if {$left + $width <= $gap_end} {
                        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $left $row_y $orient]
                        }
                    }
                }
                set start [expr {max($start, $used_max)}]
                if {$start >= $row_max} break
            }
        }
    }
    return $best
}

proc place_spare {inst x y} {
    set master [$inst getMaster]
    set site [free_site $x $y [$master getWidth]]
    if {$site eq ""} {
        error "spares: no free site for [$inst getName] near ([microns $x], [microns $y]) um"
    }
    lassign $site left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    take $row_y $left [expr {$left + [$master getWidth]}]
}

# Each group's inputs are held low by its own tie cell, on a net named apart
# from the cell, since Yosys cannot read a cell and a net of one name. The
# tie high cell and every output stay open for a change in metal. A spare
# flop is clocked from the core clock's root, so the tree builder balances
# it with the rest and a register added in metal needs no clock wire. With
# its clock tied instead it would be an unclocked register for the timer.
set clock_net [[$block findBTerm clk] getNet]
set report [open $build_dir/spares.rpt w]
set untouchable {}
set group 0
set spare_count 0
foreach anchor $anchors {
    lassign $anchor ax ay
    set x [expr {round($ax * $dbu)}]
    set y [expr {round($ay * $dbu)}]
    set low_net [odb::dbNet_create $block spare_${group}_tie]
    set placed {}
    foreach {role cell} $spare_group {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        set inst [odb::dbInst_create $block $master spare_${group}_$role]
        place_spare $inst $x $y
        if {$role eq "low"} {
            [$inst findITerm L] connect $low_net
        } elseif {$role ne "high"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {[[$iterm getMTerm] getName] eq "CLK" ? $clock_net : $low_net}]
                }
            }
        }
        if {![$master isSequential]} {
            lappend untouchable $inst
        }
        lassign [$inst getLocation] px py
        lappend placed [format "%s %s %.3f %.3f" [$inst getName] [$master getName] [microns $px] [microns $py]]
        incr spare_count
    }
    puts $report [format "group %d at %.2f %.2f um" $group $ax $ay]
    puts $report [join $placed "\n"]
    incr group
}

# Every bit of the metal revision is driven by its own tie cell from the RTL.
# A tie high cell stands beside each, so that a bit is flipped by moving its
# net from one output to the other, in metal and vias alone.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match *metal_revision* [$inst getName]] && [string match TIELO* [[$inst getMaster] getName]]} {
        lappend revision_ties $inst
    }
}
if {[llength $revision_ties] != $revision_bits} {
    error "spares: [llength $revision_ties] revision tie cells, $revision_bits expected"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_ties] {
    $inst setPlacementStatus FIRM
    lappend untouchable $inst
    lassign [$inst getLocation] x y
    if {![regexp {bit_tie\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
        error "spares: no bit number in [$inst getName]"
    }
    set high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] revision_high_$bit]
    place_spare $high [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_height / 2}]
    lappend untouchable $high
    lassign [$high getLocation] px py
    puts $report [format "revision bit %s: %s at %.3f %.3f, %s at %.3f %.3f" $bit [$inst getName] \
        [microns $x] [microns $y] [$high getName] [microns $px] [microns $py]]
    incr spare_count
}
close $report

# dont_touch keeps repair away from the spares, but global_connect skips
# such cells, so it comes after the supplies are joined. A spare flop stays
# free of it, since the tree builder stops on a dont_touch flop.
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
check_placement -verbose
check_supplies

set logic [llength $cells]
puts [format "spares: %d groups, %d cells, %.2f%% of %d logic cells; %d revision bits with a tie high beside them" \
    $group $spare_count [expr {100.0 * $spare_count / $logic}] $logic [llength $revision_ties]]
save_stage 3_place
