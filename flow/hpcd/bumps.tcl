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

# strap centres of one rail, which must be evenly spaced
proc strap_centres {rail layer low high} {
    set centres {}
    foreach box [strap_boxes [$::block findNet $rail] $layer] {
        lappend centres [expr {([lindex $box $low] + [lindex $box $high]) / 2}]
    }
    set centres [lsort -integer -unique $centres]
    if {[llength $centres] < 2} {
        error "bumps: $rail has [llength $centres] $layer straps in $::db_file"
    }
    set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
        if {$b - $a != $pitch} {
            error "bumps: the $layer straps of $rail are not evenly spaced ([microns $a] and [microns $b] um)"
        }
    }
    return $centres
}

foreach rail $rails {
    if {[$block findNet $rail] eq "NULL"} {
        error "bumps: $db_file has no net $rail"
    }
    dict set columns $rail [strap_centres $rail M9 0 2]
    dict set rows $rail [strap_centres $rail M8 1 3]
    dict set m9_boxes $rail [strap_boxes [$block findNet $rail] M9]
}
set strap_width [expr {[lindex [dict get $m9_boxes VDD] 0 2] - [lindex [dict get $m9_boxes VDD] 0 0]}]
set half_pad [expr {round($pad_size * $units / 2)}]
set point_count [expr {int(2 * $half_pad / $strap_width)}]

proc on_strap {rail x y} {
    foreach box [dict get $::m9_boxes $rail] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# candidate bumps
# Each pad is centred where an M9 strap of its rail crosses an M8 strap of
# the same rail, so that the via stack lies under it. Each rail takes every
# second strap both ways and the rails take opposite ones, which staggers the
# two arrays and keeps the pads apart.
proc place_bumps {rail phase} {
    set bumps {}
    set columns [dict get $::columns $rail]
    set rows [dict get $::rows $rail]
    for {set column $phase} {$column < [llength $columns]} {incr column 2} {
        set x [lindex $columns $column]
        for {set row $phase} {$row < [llength $rows]} {incr row 2} {
            set y [lindex $rows $row]
            if {![pad_inside [expr {$x - $::half_pad}] [expr {$y - $::half_pad}] \
                      [expr {$x + $::half_pad}] [expr {$y + $::half_pad}]]} continue
            set along {}
            for {set i 0} {$i < $::point_count} {incr i} {
                lappend along [expr {$y - $::half_pad + $::strap_width / 2 + $i * $::strap_width}]
            }
            set covered 1
            foreach point $along {
                if {![on_strap $rail $x $point]} {
                    set covered 0
                }
            }
            if {$covered} {
                lappend bumps [list $x $y $along]
            }
        }
    }
    return $bumps
}

# the phase that gives the rail with fewer bumps the most
set best -1
foreach phase {0 1} {
    set trial [dict create VDD [place_bumps VDD $phase] VSS [place_bumps VSS [expr {1 - $phase}]]]
    set fewest [expr {min([llength [dict get $trial VDD]], [llength [dict get $trial VSS]])}]
    if {$fewest > $best} {
        set best $fewest
        set bumps $trial
    }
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
    dict set pitch_y $rail [microns [expr {2 * ([lindex [dict get $rows $rail] 1] - [lindex [dict get $rows $rail] 0])}]]
}

# pads of the two rails must not touch
foreach a [dict get $bumps VDD] {
    foreach b [dict get $bumps VSS] {
        if {abs([lindex $a 0] - [lindex $b 0]) < 2 * $half_pad && abs([lindex $a 1] - [lindex $b 1]) < 2 * $half_pad} {
            error [format "bumps: VDD pad at (%.3f, %.3f) touches VSS pad at (%.3f, %.3f)" \
                [microns [lindex $a 0]] [microns [lindex $a 1]] [microns [lindex $b 0]] [microns [lindex $b 1]]]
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
    lappend summary [format "# %-4s %6d %7d %8.1f %8.1f" $rail $count [expr {$count * $point_count}] \
        [dict get $pitch $rail] [dict get $pitch_y $rail]]
}

set stream [open $toml_file.tmp w]
puts $stream "# generated by flow/hpcd/bumps.tcl (make top-bumps) from $db_file; do not edit"
puts $stream "#"
puts $stream "# Supply bumps of hpcd, as sources for the static drop analysis. Each rail"
puts $stream "# has a bump where every second one of its M9 straps crosses every second one"
puts $stream "# of its M8 straps, and the two rails are staggered. Each [format %g $pad_size] um pad enters"
puts $stream "# as $point_count points along the M9 strap under it, one strap width apart."
puts $stream "#"
puts $stream "# rail  bumps  points  x pitch  y pitch"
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
puts "rail  bumps  points  x pitch  y pitch"
foreach line $summary {
    puts [string range $line 2 end]
}
