source flow/common.tcl

set db_file $build_dir/3_place.odb
if {[info exists ::env(DB)]} {
    set db_file $::env(DB)
}
read_db $db_file
set block [ord::get_db_block]
set report_file [file rootname $db_file]_timing.rpt
set results {}

# each section runs on its own; one that cannot run fails
proc section {name body} {
    if {[catch {uplevel #0 $body} message] == 1} {
        lappend ::results [list $name FAIL $message]
    } else {
        lappend ::results [list $name PASS $message]
    }
}

proc box {object} {
    if {[catch {$object getBBox} box]} {
        set box $object
    }
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc grow {box by} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

proc signal_terms {} {
    set terms {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend terms $term
        }
    }
    return $terms
}

set die_points {}
set polygon [$block getDieAreaPolygon]
set points [$polygon getPoints]
for {set i 0} {$i < [$points size] - 1} {incr i} {
    set point [$points get $i]
    lappend die_points [list [microns [$point getX]] [microns [$point getY]]]
}
set die_x0 [microns [[$block getDieArea] xMin]]
set die_y0 [microns [[$block getDieArea] yMin]]
set die_x1 [microns [[$block getDieArea] xMax]]
set die_y1 [microns [[$block getDieArea] yMax]]

# the inner corner of an L outline
foreach point $die_points {
    lassign $point x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
        lassign $point corner_x corner_y
    }
}
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

section withdrawn_shape {
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findMaster fakeram_256x128] ne "NULL"} {
            error "library [$lib getName] holds fakeram_256x128"
        }
    }
    set netlist [open $build_dir/1_synth.v]
    set text [read $netlist]
    close $netlist
    if {[string match *fakeram_256x128* $text]} {
        error "the synthesized netlist names fakeram_256x128"
    }
    set found [glob -nocomplain -directory $platform_dir */*256x128* */*/*256x128*]
    if {[llength $found]} {
        error "the platform copy holds $found"
    }
    format "no fakeram_256x128 in the database, the netlist or $platform_dir"
}

section routing_layers {
    set limits [open signoff/$design.limits.toml]
    set text [read $limits]
    close $limits
    if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> limit]} {
        error "signoff/$design.limits.toml gives no routing top_layer"
    }
    if {$max_signal_layer ne $limit} {
        error "the flow routes signals up to $max_signal_layer, the limit is $limit"
    }
    set top [[[ord::get_db_tech] findLayer $limit] getRoutingLevel]
    foreach term [signal_terms] {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $top} {
                    error "pin [$term getName] lies on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    format "signals on M2 to %s, every pin at or below it" $limit
}

section utilization {
    set cell_area 0.0
    set spare_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[regexp {^(spare_|revision_high_)} [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
    set core_area 0.0
    set points [[$block getCoreAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size] - 1} {incr i} {
        set a [$points get $i]
        set b [$points get [expr {$i + 1}]]
        set core_area [expr {$core_area + ([microns [$a getX]] * [microns [$b getY]] - [microns [$b getX]] * [microns [$a getY]]) / 2}]
    }
    set core_area [expr {abs($core_area)}]
    set percent [expr {100 * ($cell_area + $macro_area) / $core_area}]
    if {[info exists utilization] && abs($percent - 100 * $utilization) > 5} {
        error [format "utilization %.1f%%, target %.0f%% within 5 points" $percent [expr {100 * $utilization}]]
    }
    format "cells %.0f um2 of which spares %.1f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%, %.2f%% without spares" \
        $cell_area $spare_area $macro_area $core_area $percent [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]
}

section keep_outs {
    set macros [macro_insts]
    set zones {}
    foreach inst $macros {
        lappend zones [$inst getName] [grow [box $inst] [expr {$macro_halo - 0.01}]]
    }
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] eq "NONE"} {
            error "[$inst getName] is not placed"
        }
        set cell [box $inst]
        foreach {name zone} $zones {
            if {[overlaps $cell $zone]} {
                error "[$inst getName] lies within the keep-out of $name"
            }
        }
        incr cells
    }

    # the top's notch and channels
    set notes ""
    if {[info exists corner_x]} {
        set notch [list $die_x0 $corner_y $corner_x $die_y1]
        foreach inst [$block getInsts] {
            if {[overlaps [box $inst] $notch]} {
                error "[$inst getName] lies in the equalizer tile"
            }
        }
        foreach term [$block getBTerms] {
            foreach pin [$term getBPins] {
                foreach shape [$pin getBoxes] {
                    if {[overlaps [box $shape] $notch]} {
                        error "pin [$term getName] lies in the equalizer tile"
                    }
                }
            }
        }
        set widest 0
        set parts [macro_insts hpcd_part]
        foreach a $parts {
            lassign [box $a] ax0 ay0 ax1 ay1
            set east {}
            set north {}
            foreach b $parts {
                lassign [box $b] bx0 by0 bx1 by1
                if {$bx0 >= $ax1 && $by0 < $ay1 && $ay0 < $by1} {
                    lappend east [expr {$bx0 - $ax1}]
                }
                if {$by0 >= $ay1 && $bx0 < $ax1 && $ax0 < $bx1} {
                    lappend north [expr {$by0 - $ay1}]
                }
            }
            foreach gaps [list $east $north] {
                if {[llength $gaps]} {
                    set gap [tcl::mathfunc::min {*}$gaps]
                    if {$gap > 12.0} {
                        error [format "channel of %.3f um beside [$a getName]" $gap]
                    }
                    set widest [expr {max($widest, $gap)}]
                }
            }
        }
        set notes [format ", equalizer tile clear, widest channel %.3f um" $widest]
    }
    format "%d cells clear of %d macro keep-outs%s" $cells [llength $macros] $notes
}

section pin_sides {
    set counts {}
    foreach term [signal_terms] {
        set name [$term getName]
        set pins [$term getBPins]
        if {![llength $pins]} {
            error "pin $name is not placed"
        }
        lassign [box [lindex $pins 0]] x0 y0 x1 y1
        if {$design eq "hpcd_part"} {
            set side north
            set good [expr {abs($y1 - $die_y1) < 1e-3}]
        } elseif {[string match in_* $name]} {
            set side inner
            set on_south [expr {abs($y1 - $corner_y) < 1e-3 && $x1 <= $corner_x && $corner_x - $x1 < 60}]
            set on_east [expr {abs($x0 - $corner_x) < 1e-3 && $y0 >= $corner_y && $y0 - $corner_y < 60}]
            set good [expr {$on_south || $on_east}]
        } elseif {[string match out_* $name]} {
            set side west
            set good [expr {abs($x0 - $die_x0) < 1e-3 && $y1 <= $corner_y}]
        } elseif {[string match ring_* $name]} {
            set side north
            set good [expr {abs($y1 - $die_y1) < 1e-3 && $x0 >= $corner_x}]
        } else {
            continue
        }
        if {!$good} {
            error "pin $name is off the $side edge"
        }
        dict incr counts $side
    }
    set text {}
    dict for {side count} $counts {
        lappend text "$count on the $side edge"
    }
    join $text ", "
}

# the side of a placed instance that its signal pins lie on
proc pin_side {inst} {
    lassign [box $inst] x0 y0 x1 y1
    set sides {}
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        lassign [box $term] px0 py0 px1 py1
        if {abs($px0 - $x0) < 0.05} {
            dict incr sides west
        } elseif {abs($px1 - $x1) < 0.05} {
            dict incr sides east
        } elseif {abs($py1 - $y1) < 0.05} {
            dict incr sides north
        } elseif {abs($py0 - $y0) < 0.05} {
            dict incr sides south
        } else {
            dict incr sides inside
        }
    }
    if {[dict size $sides] != 1} {
        error "signal pins of [$inst getName] lie on several sides: $sides"
    }
    return [lindex [dict keys $sides] 0]
}

# A partition's macros face its core. The top's output buffer stands in the
# hub, two stacks either side of its cell column, and faces that column.
section macro_orientation {
    set centre_x [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2}]
    if {[info exists corner_x]} {
        set centres {}
        foreach inst [macro_insts fakeram_256x64] {
            lassign [box $inst] x0 y0 x1 y1
            lappend centres [expr {($x0 + $x1) / 2}]
        }
        set centre_x [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
    }
    set checked 0
    foreach inst [macro_insts] {
        set side [pin_side $inst]
        lassign [box $inst] x0 y0 x1 y1
        if {[[$inst getMaster] getName] eq "hpcd_part"} {
            set good [expr {$side eq "north"}]
        } else {
            set good [expr {($side eq "east" && $x1 <= $centre_x) || ($side eq "west" && $x0 >= $centre_x)}]
        }
        if {!$good} {
            error "[$inst getName] ([$inst getOrient]) has its pins on the $side side, away from the core"
        }
        incr checked
    }
    format "%d macros with pins towards the core" $checked
}

section macro_placement {
    if {$design eq "hpcd_part"} {
        set pairs {}
        foreach inst [macro_insts fakeram_256x64] {
            if {![regexp {plane_([xy])_(lower|upper)} [$inst getName] -> pair half]} {
                error "cannot tell the pair and half of [$inst getName]"
            }
            dict set pairs $pair $half [box $inst]
        }
        foreach pair {x y} {
            lassign [dict get $pairs $pair lower] lx0 ly0 lx1 ly1
            lassign [dict get $pairs $pair upper] ux0 uy0 ux1 uy1
            # the gap holds both halos plus less than one 2.16 um placement step
            set gap [expr {$uy0 - $ly1}]
            if {abs($lx0 - $ux0) > 1e-3 || $gap < 2 * $macro_halo - 0.01 || $gap > 2 * $macro_halo + 2.16 - 0.01} {
                error "the halves of pair $pair are not stacked together"
            }
        }
        set west_edge [lindex [dict get $pairs x lower] 0]
        set east_edge [lindex [dict get $pairs y lower] 2]
        if {$west_edge - [lindex $core_box 0] > $macro_halo + 0.5 ||
            [lindex $core_box 2] - $east_edge > $macro_halo + 0.5} {
            error "pair x or pair y is not against its edge"
        }
        foreach inst [macro_insts fakeregfile_64x64] {
            lassign [box $inst] x0 y0 x1 y1
            if {$y0 - [lindex $core_box 1] > $macro_halo + 0.01 || $x0 < $west_edge || $x1 > $east_edge} {
                error "bank [$inst getName] is not on the south edge between the pairs"
            }
        }
        return "pair x on the west edge, pair y on the east edge, each stacked, banks along the south edge"
    }
    set parts [macro_insts hpcd_part]
    set south {}
    foreach inst $parts {
        lassign [box $inst] x0 y0 x1 y1
        if {$y1 <= $corner_y} {
            lappend south $x0 [$inst getName]
        } else {
            set north_part $inst
        }
    }
    if {[llength $south] != 6 || [dict values [lsort -real -stride 2 $south]] ne {u_part0 u_part1 u_part2}} {
        error "P0, P1 and P2 are not in the south arm from west to east"
    }
    lassign [box $north_part] x0 y0 x1 y1
    lassign [box [$block findInst u_part2]] px0 py0 px1 py1
    if {[$north_part getName] ne "u_part3" || abs($x0 - $px0) > 1e-3} {
        error "P3 is not above P2"
    }
    foreach inst [macro_insts fakeram_256x64] {
        lassign [box $inst] x0 y0 x1 y1
        if {$x0 < $corner_x || $y0 < $corner_y || $x1 > $px0} {
            error "output buffer macro [$inst getName] is not in the hub"
        }
    }
    lassign [box [$block findInst u_part0]] strip_right
    set held 0
    foreach term [signal_terms] {
        if {![string match out_* [$term getName]]} continue
        set cells {}
        foreach iterm [[$term getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set cells [list [$iterm getInst]]
            }
        }
        while {[llength $cells] && ![[[lindex $cells end] getMaster] isSequential]} {
            set inputs {}
            foreach iterm [[lindex $cells end] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} break
            set source {}
            foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set source [$iterm getInst]
                }
            }
            if {$source eq "" || [string match TIE* [[$source getMaster] getName]]} break
            lappend cells $source
        }
        foreach inst $cells {
            lassign [box $inst] x0 y0 x1 y1
            if {$x1 > $strip_right || $y1 > $corner_y} {
                error "[$inst getName], behind [$term getName], lies outside the output strip"
            }
        }
        incr held
    }
    format "P0 to P2 in the south arm, P3 above P2, output buffer in the hub, %d framer pins driven from the strip" $held
}

# horizontal demand against the tracks of the margins and channels
# Over a partition the top has no horizontal layer, so each net that spans a
# cut line across a partition crosses it in a free band beside the partition.
# A net is given the band nearest the mean height of its pins.
if {[info exists corner_x]} {
    section channel_tracks {
        set adjustment 0.25
        set limit 0.70
        set tracks_per_um 0.0
        set layers {}
        set top [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > $top} continue
            if {[$layer getDirection] ne "HORIZONTAL"} continue
            set tracks_per_um [expr {$tracks_per_um + 1.0 / [microns [$layer getPitch]]}]
            lappend layers [$layer getName]
        }
        if {$tracks_per_um == 0} {
            error "no horizontal signal layer up to $max_signal_layer"
        }

        set spans {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set xs {}
            set ys {}
            foreach term [concat [$net getITerms] [$net getBTerms]] {
                lassign [box $term] x0 y0 x1 y1
                lappend xs [expr {($x0 + $x1) / 2}]
                lappend ys [expr {($y0 + $y1) / 2}]
            }
            if {[llength $xs] < 2} continue
            set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $mean_y]
        }

        # halos keep out cells, not wires
        set blocks {}
        foreach inst [macro_insts] {
            lappend blocks [box $inst]
        }
        lassign $core_box core_x0 core_y0 core_x1 core_y1
        set notch_top [expr {$corner_y - ($die_y1 - $core_y1)}]
        set worst_share 0
        set worst ""
        set cuts 0
        foreach part [macro_insts hpcd_part] {
            lassign [box $part] px0 py0 px1 py1
            for {set x [expr {$px0 + 1}]} {$x < $px1} {set x [expr {min($x + 10, $px1 - 1)}]} {
                set band_top [expr {$x < $corner_x ? $notch_top : $core_y1}]
                set covers {}
                foreach zone $blocks {
                    lassign $zone bx0 by0 bx1 by1
                    if {$bx0 < $x && $x < $bx1} {
                        lappend covers [list $by0 $by1]
                    }
                }
                set bands {}
                set y $core_y0
                foreach cover [lsort -real -index 0 $covers] {
                    lassign $cover by0 by1
                    if {$by0 > $y} {
                        lappend bands [list $y [expr {min($by0, $band_top)}]]
                    }
                    set y [expr {max($y, $by1)}]
                }
                if {$y < $band_top} {
                    lappend bands [list $y $band_top]
                }
                if {![llength $bands]} {
                    error [format "no free band across x = %.1f" $x]
                }
                set demand [lrepeat [llength $bands] 0]
                foreach span $spans {
                    lassign $span sx0 sx1 sy
                    if {$sx0 >= $x || $sx1 <= $x} continue
                    set nearest 0
                    set distance Inf
                    set index 0
                    foreach band $bands {
                        lassign $band by0 by1
                        set d [expr {$sy < $by0 ? $by0 - $sy : ($sy > $by1 ? $sy - $by1 : 0)}]
                        if {$d < $distance} {
                            set distance $d
                            set nearest $index
                        }
                        incr index
                    }
                    lset demand $nearest [expr {[lindex $demand $nearest] + 1}]
                }
                foreach band $bands nets $demand {
                    lassign $band by0 by1
                    set tracks [expr {($by1 - $by0) * $tracks_per_um * (1 - $adjustment)}]
                    set share [expr {$tracks > 0 ? $nets / $tracks : ($nets > 0 ? Inf : 0)}]
                    set text [format "%d nets on %.0f tracks at x %.1f, y %.1f to %.1f" \
                        $nets $tracks $x $by0 $by1]
                    if {$share >= $worst_share} {
                        set worst_share $share
                        set worst $text
                    }
                }
                incr cuts
                if {$x >= $px1 - 1} break
            }
        }
        if {$worst_share > $limit} {
            error [format "%s, %.0f%% of the tracks against %.0f%%" $worst [expr {100 * $worst_share}] \
                [expr {100 * $limit}]]
        }
        format "%d cuts on %s, fullest band %.0f%%: %s" $cuts [join $layers ", "] \
            [expr {100 * $worst_share}] $worst
    }
}

# the equalizer tile's share of the bounding box, about a quarter
if {[info exists corner_x]} {
    section tile_share {
        set low 22.0
        set high 28.0
        set tile [expr {($corner_x - $die_x0) * ($die_y1 - $corner_y)}]
        set share [expr {100 * $tile / (($die_x1 - $die_x0) * ($die_y1 - $die_y0))}]
        set text [format "equalizer tile %.3f x %.3f um, %.1f%% of the bounding box (%.0f%% to %.0f%%)" \
            [expr {$corner_x - $die_x0}] [expr {$die_y1 - $corner_y}] $share $low $high]
        if {$share < $low || $share > $high} {
            error $text
        }
        set text
    }
}

section placement_report {
    set file [open $report_file]
    set text [read $file]
    close $file
    set figures {}
    foreach {label pattern} {
        setup {worst slack max (\S+)}
        tns {tns max (\S+)}
        hold {worst slack min (\S+)}
        area {Design area (\S+ um\^2 \S+ utilization)}
    } {
        if {![regexp $pattern $text -> value]} {
            error "[file tail $report_file] has no $label figure"
        }
        lappend figures "$label $value"
    }
    join $figures ", "
}

set required {withdrawn_shape routing_layers utilization keep_outs pin_sides macro_orientation
    macro_placement placement_report}
if {[info exists corner_x]} {
    lappend required channel_tracks tile_share
}
set failed 0
set report [open [file dirname $db_file]/check_floorplan.rpt w]
foreach result $results {
    lassign $result name verdict message
    set line [format "%-18s %s  %s" $name $verdict $message]
    puts $line
    puts $report $line
    if {$verdict ne "PASS"} {
        set failed 1
    }
}
foreach name $required {
    if {[lsearch -index 0 $results $name] < 0} {
        set line [format "%-18s %s  %s" $name FAIL "section missing from the report"]
        puts $line
        puts $report $line
        set failed 1
    }
}
close $report
if {$failed} {
    error "check_floorplan: $design fails its floorplan targets"
}
puts "check_floorplan: $design meets its floorplan targets"
