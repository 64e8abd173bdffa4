source flow/common.tcl

set db_file $build_dir/2_2_pdn.odb
if {[info exists ::env(DB)]} {
    set db_file $::env(DB)
}
set toml_file signoff/hpcd.bumps.toml
if {[info exists ::env(BUMPS_FILE)]} {
    set toml_file $::env(BUMPS_FILE)
}
if {![file exists $db_file]} {
    error "bumps: $db_file is missing"
}
read_db $db_file
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set rails {VDD VSS}
set pad_size 16.0
set max_pitch 50.0
set min_pad_space 2.0
set bump_row_pitch 21.6

# die outline
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size] - 1} {incr i} {
    set point [$points get $i]
    lappend outline [list [$point getX] [$point getY]]
}

proc inside_outline {x y} {
    set inside 0
    set count [llength $::outline]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $::outline $i] x0 y0
        lassign [lindex $::outline [expr {($i + 1) % $count}]] x1 y1
        if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($x1 - $x0) * double($y - $y0) / ($y1 - $y0)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

# A pad inside an L outline has its corners inside and no outline corner
# strictly within it.
proc pad_inside {x0 y0 x1 y1} {
    foreach {x y} [list [expr {$x0 + 1}] [expr {$y0 + 1}] [expr {$x1 - 1}] [expr {$y0 + 1}] \
                       [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x0 + 1}] [expr {$y1 - 1}]] {
        if {![inside_outline $x $y]} {
            return 0
        }
    }
    foreach corner $::outline {
        lassign $corner x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

proc strap_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Strap centres of one rail, of the layer's usual width. M8 rows must be
# evenly spaced, and M9 columns are taken as they stand. Straps that lie
# wholly over a partition belong to its own grid and carry no pad.
set part_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hpcd_part"} {
        set box [$inst getBBox]
        lappend part_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc strap_centres {rail layer low high mode} {
    set widths [dict create]
    foreach box [strap_boxes [$::block findNet $rail] $layer] {
        dict incr widths [expr {[lindex $box $high] - [lindex $box $low]}]
    }
    set width [lindex [lsort -stride 2 -index 1 -integer -decreasing $widths] 0]
    set centres {}
    foreach box [strap_boxes [$::block findNet $rail] $layer] {
        if {[lindex $box $high] - [lindex $box $low] != $width} continue
        lassign $box x0 y0 x1 y1
        set over 0
        foreach part $::part_boxes {
            lassign $part px0 py0 px1 py1
            if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
                set over 1
            }
        }
        if {!$over} {
            lappend centres [expr {([lindex $box $low] + [lindex $box $high]) / 2}]
        }
    }
    set centres [lsort -integer -unique $centres]
    if {[llength $centres] < 3} {
        error "bumps: $rail has [llength $centres] $layer straps in $::db_file"
    }
    if {$mode eq "all"} {
        return $centres
    }

    # The lattice is the most common step. A strap off it, such as one that
    # pdngen adds where a partition's grid cuts a row short, carries no pad.
    set steps [dict create]
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
        dict incr steps [expr {$b - $a}]
    }
    set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
    set origin ""
    set most 0
    foreach candidate $centres {
        set count 0
        foreach centre $centres {
            if {($centre - $candidate) % $pitch == 0} {
                incr count
            }
        }
        if {$count > $most} {
            set most $count
            set origin $candidate
        }
    }
    set lattice {}
    foreach centre $centres {
        if {($centre - $origin) % $pitch == 0} {
            lappend lattice $centre
        } else {
            puts [format "bumps: %s %s strap at %.3f um is off the %.3f um lattice and carries no pad" \
                $rail $layer [microns $centre] [microns $pitch]]
        }
    }
    foreach a [lrange $lattice 0 end-1] b [lrange $lattice 1 end] {
        if {$b - $a != $pitch} {
            error "bumps: the $layer straps of $rail leave a gap of [microns [expr {$b - $a}]] um at [microns $a] um"
        }
    }
    return $lattice
}

foreach rail $rails {
    if {[$block findNet $rail] eq "NULL"} {
        error "bumps: $db_file has no net $rail"
    }
    dict set columns $rail [strap_centres $rail M9 0 2 all]
    dict set rows $rail [strap_centres $rail M8 1 3 lattice]
    dict set m9_boxes $rail [strap_boxes [$block findNet $rail] M9]
}
set strap_width ""
foreach box [dict get $m9_boxes VDD] {
    if {([lindex $box 0] + [lindex $box 2]) / 2 == [lindex [dict get $columns VDD] 0]} {
        set strap_width [expr {[lindex $box 2] - [lindex $box 0]}]
    }
}
set half_pad [expr {round($pad_size * $units / 2)}]
set point_count [expr {int(2 * $half_pad / $strap_width)}]

# V8 arrays of each rail, by the 4 um square that holds their corner, since
# a pad must stand over its own via stack
set bucket [expr {4 * $units}]
foreach rail $rails {
    foreach wire [[$block findNet $rail] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M8"} continue
            dict lappend v8_cuts "$rail [expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" \
                [list [$box xMin] [$box yMin]]
        }
    }
}

proc via_under {rail x0 y0 x1 y1} {
    for {set column [expr {$x0 / $::bucket - 1}]} {$column <= $x1 / $::bucket} {incr column} {
        for {set row [expr {$y0 / $::bucket - 1}]} {$row <= $y1 / $::bucket} {incr row} {
            if {![dict exists $::v8_cuts "$rail $column $row"]} continue
            foreach corner [dict get $::v8_cuts "$rail $column $row"] {
                lassign $corner x y
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc on_strap {rail x y} {
    foreach box [dict get $::m9_boxes $rail] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# M9 straps come in pairs, a VSS strap and the VDD strap east of it, and M8
# rows in pairs of a VSS strap and the VDD strap north of it. A strap
# without its partner, as at the die's edge, carries no pad.
proc pair_up {lower upper} {
    set gap ""
    foreach a $lower {
        foreach b $upper {
            if {$b > $a && ($gap eq "" || $b - $a < $gap)} {
                set gap [expr {$b - $a}]
            }
        }
    }
    set pairs {}
    foreach a $lower {
        if {[expr {$a + $gap}] in $upper} {
            lappend pairs [list $a [expr {$a + $gap}]]
        }
    }
    return $pairs
}
set column_pairs [pair_up [dict get $columns VSS] [dict get $columns VDD]]
set row_pairs [pair_up [dict get $rows VSS] [dict get $rows VDD]]
dict set columns VSS [lmap pair $column_pairs {lindex $pair 0}]
dict set columns VDD [lmap pair $column_pairs {lindex $pair 1}]
dict set rows VSS [lmap pair $row_pairs {lindex $pair 0}]
dict set rows VDD [lmap pair $row_pairs {lindex $pair 1}]
set pair_columns [lmap pair $column_pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]

# pad rows every bump_row_pitch, on every row_step-th M8 pair
set row_pitch [expr {[lindex $row_pairs 1 0] - [lindex $row_pairs 0 0]}]
set row_step [expr {round($bump_row_pitch * $units / $row_pitch)}]
if {$row_step < 1 || $row_step * $row_pitch != round($bump_row_pitch * $units)} {
    error "bumps: M8 pairs [microns $row_pitch] um apart do not fit a pad row every $bump_row_pitch um"
}

# Bump columns are every second M9 pair, in the phase whose pairs stand on
# the partitions' centre lines, where the partitions draw their current, and
# the outermost pair on each side.
set phase ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hpcd_part"} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set found ""
    foreach pair $pair_columns index [lsearch -all $pair_columns *] {
        if {abs($pair - $centre) <= $units / 2} {
            set found $index
        }
    }
    if {$found eq ""} {
        error "bumps: no M9 pair stands on the centre line of [$inst getName] at [microns $centre] um"
    }
    if {$phase ne "" && $found % 2 != $phase} {
        error "bumps: the partitions' centre lines fall on M9 pairs of both phases"
    }
    set phase [expr {$found % 2}]
}
if {$phase eq ""} {
    error "bumps: $db_file holds no hpcd_part"
}

# A pad of one rail, centred where its M9 strap crosses its M8 row, when it
# lies inside the outline and every point is on the strap.
proc pad_at {rail column row} {
    set x [lindex [dict get $::columns $rail] $column]
    set y [lindex [dict get $::rows $rail] $row]
    if {![pad_inside [expr {$x - $::half_pad}] [expr {$y - $::half_pad}] \
              [expr {$x + $::half_pad}] [expr {$y + $::half_pad}]]} {
        return ""
    }
    set along {}
    for {set i 0} {$i < $::point_count} {incr i} {
        lappend along [expr {$y - $::half_pad + $::strap_width / 2 + $i * $::strap_width}]
    }
    foreach point $along {
        if {![on_strap $rail $x $point]} {
            return ""
        }
    }
    if {![via_under $rail [expr {$x - $::half_pad}] [expr {$y - $::half_pad}] \
              [expr {$x + $::half_pad}] [expr {$y + $::half_pad}]]} {
        error [format "bumps: the %s pad at (%.3f, %.3f) has no V8 of its rail under it" \
            $rail [microns $x] [microns $y]]
    }
    return [list $x $y $along]
}

# Along each bump column VDD takes the even pad rows and VSS the odd ones.
# Where a row's bump column falls outside the outline, as along the inner
# edges of the L, the next pair inside takes the bump, so that no edge is
# left without.
set pair_count [llength $pair_columns]
set bump_columns {}
for {set column 0} {$column < $pair_count} {incr column} {
    if {$column % 2 == $phase || $column == 0 || $column == $pair_count - 1} {
        lappend bump_columns $column
    }
}
proc place_bumps {row_phase} {
    set bumps [dict create VDD {} VSS {}]
    set pad_row 0
    for {set row $row_phase} {$row < [llength [dict get $::rows VDD]]} {incr row $::row_step} {
        set rail [expr {$pad_row % 2 ? "VSS" : "VDD"}]
        incr pad_row
        set taken {}
        foreach column $::bump_columns {
            set bump [pad_at $rail $column $row]
            if {$bump ne ""} {
                lappend taken $column
                dict lappend bumps $rail $bump
                continue
            }
            foreach step {1 -1} {
                set other [expr {$column + $step}]
                if {$other < 0 || $other >= $::pair_count || $other in $taken} continue
                set bump [pad_at $rail $other $row]
                if {$bump ne ""} {
                    lappend taken $other
                    dict lappend bumps $rail $bump
                    break
                }
            }
        }
    }
    return $bumps
}

# distance from the farthest point of the core to a bump of the rail
proc farthest_point {bumps rail} {
    set step [expr {4 * $::units}]
    set core_box [$::block getCoreArea]
    set farthest 0
    set where ""
    for {set x [$core_box xMin]} {$x <= [$core_box xMax]} {incr x $step} {
        for {set y [$core_box yMin]} {$y <= [$core_box yMax]} {incr y $step} {
            if {![inside_outline $x $y]} continue
            set nearest ""
            foreach bump [dict get $bumps $rail] {
                set distance [expr {hypot([lindex $bump 0] - $x, [lindex $bump 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set where [list $x $y]
            }
        }
    }
    return [list $farthest {*}$where]
}

# The pad rows start on the M8 pair that leaves no point of the core farther
# from a bump of either rail.
set best ""
for {set row_phase 0} {$row_phase < $row_step} {incr row_phase} {
    set trial [place_bumps $row_phase]
    set worst 0
    foreach rail $rails {
        if {[llength [dict get $trial $rail]] == 0} {
            set worst ""
            break
        }
        set point [farthest_point $trial $rail]
        dict set trial_reach $rail $point
        set worst [expr {max($worst, [lindex $point 0])}]
    }
    if {$worst ne "" && ($best eq "" || $worst < $best)} {
        set best $worst
        set bumps $trial
        set reach_of $trial_reach
    }
}
if {$best eq ""} {
    error "bumps: no pad row phase gives pads of both rails"
}
foreach rail $rails {
    lassign [dict get $reach_of $rail] farthest x y
    if {$farthest / $units > $max_pitch} {
        error [format "bumps: (%.3f, %.3f) is %.1f um from the nearest %s bump" \
            [microns $x] [microns $y] [microns $farthest] $rail]
    }
    dict set reach $rail [microns $farthest]
}

# spacing along every row and column of each rail
foreach rail $rails {
    set along_x {}
    set along_y {}
    foreach bump [dict get $bumps $rail] {
        lassign $bump x y
        dict lappend along_x $y $x
        dict lappend along_y $x $y
    }
    foreach {label lines} [list x $along_x y $along_y] {
        dict for {line positions} $lines {
            set positions [lsort -integer $positions]
            foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
                if {($b - $a) / double($units) > $max_pitch} {
                    error [format "bumps: %s bumps %.3f um apart in %s, at %.3f and %.3f um" \
                        $rail [microns [expr {$b - $a}]] $label [microns $a] [microns $b]]
                }
            }
        }
    }
    dict set pitch $rail [microns [expr {2 * ([lindex [dict get $columns $rail] 1] - [lindex [dict get $columns $rail] 0])}]]
    dict set pitch_y $rail [microns [expr {2 * $row_step * ([lindex [dict get $rows $rail] 1] - [lindex [dict get $rows $rail] 0])}]]
}

# pads of the two rails keep min_pad_space apart
set space [expr {round($min_pad_space * $units)}]
foreach a [dict get $bumps VDD] {
    foreach b [dict get $bumps VSS] {
        if {abs([lindex $a 0] - [lindex $b 0]) < 2 * $half_pad + $space && abs([lindex $a 1] - [lindex $b 1]) < 2 * $half_pad + $space} {
            error [format "bumps: VDD pad at (%.3f, %.3f) is within %g um of VSS pad at (%.3f, %.3f)" \
                [microns [lindex $a 0]] [microns [lindex $a 1]] $min_pad_space [microns [lindex $b 0]] [microns [lindex $b 1]]]
        }
    }
}

# write the sources
proc um {value} {
    return [format %.3f [expr {$value / double($::units)}]]
}

set summary {}
foreach rail $rails {
    set count [llength [dict get $bumps $rail]]
    if {$count == 0} {
        error "bumps: no pad of $rail fits on its straps"
    }
    lappend summary [format "# %-4s %6d %7d %8.1f %8.1f %8.1f" $rail $count [expr {$count * $point_count}] \
        [dict get $pitch $rail] [dict get $pitch_y $rail] [dict get $reach $rail]]
}

set stream [open $toml_file.tmp w]
puts $stream "# generated by flow/hpcd/bumps.tcl (make top-bumps) from $db_file; do not edit"
puts $stream "#"
puts $stream "# Supply bumps of hpcd, as sources for the static drop analysis. Bumps stand"
puts $stream "# on every second M9 pair, the pairs on the partitions' centre lines among"
puts $stream "# them, and on the outermost pairs, in rows [format %g $bump_row_pitch] um apart with VDD and VSS"
puts $stream "# in turn along each column. Where a column falls outside the outline, the"
puts $stream "# next pair inside takes its bumps. Each [format %g $pad_size] um pad enters as $point_count points"
puts $stream "# along the M9 strap under it, one strap width apart. The last column gives"
puts $stream "# the farthest any point of the core lies from a bump of the rail, in um."
puts $stream "#"
puts $stream "# rail  bumps  points  x pitch  y pitch  farthest"
foreach line $summary {
    puts $stream $line
}
puts $stream ""
puts $stream "\[power.sources\]"
foreach rail $rails {
    puts $stream "$rail = \["
    foreach bump [dict get $bumps $rail] {
        lassign $bump x y along
        puts $stream "    # bump at ([um $x], [um $y])"
        foreach point $along {
            puts $stream "    \[\"M9\", [um $x], [um $point]\],"
        }
    }
    puts $stream "\]"
}
close $stream
file rename -force $toml_file.tmp $toml_file

puts "bumps: $toml_file from $db_file"
puts "rail  bumps  points  x pitch  y pitch  farthest"
foreach line $summary {
    puts [string range $line 2 end]
}
