source flow/spare_group.tcl

# Every spare that the flow added, read from its list, must stand
# on the final database as it was placed: same cell, same place, inputs on
# its group's tie net (a flop's clock on the tree) and outputs open. A logic cell further than this from
# the nearest spare of a type fails; a group spreads about 4 um around the
# 20 um reach that placed it.
set distance_bar 25.0
set bin_size 30.0

if {![info exists ::env(SPARE_LEVELS)] || [llength $::env(SPARE_LEVELS)] == 0} {
    error "spares: SPARE_LEVELS names no level"
}
set output [open $::env(OUTPUT_FILE) w]
set failures {}

# after a metal ECO, the spares that its change list took are connected
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    if {![file exists $::env(SPARE_USED)]} {
        error "spares: $::env(SPARE_USED) is missing"
    }
    set stream [open $::env(SPARE_USED)]
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] ne ""} {
            lappend used [lindex $line 0]
        }
    }
    close $stream
}

proc fail {message} {
    global failures
    lappend failures $message
}

foreach {level db_file list_file} $::env(SPARE_LEVELS) {
    foreach file [list $db_file $list_file] {
        if {![file exists $file]} {
            error "spares: $file is missing"
        }
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $db_file
    set block [[$db getChip] getBlock]
    set dbu [$block getDefUnits]

    # the list that the placement stage wrote
    set listed {}
    set groups {}
    set revision_pairs {}
    set stream [open $list_file]
    foreach line [split [read $stream] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^group (\d+) at (\S+) (\S+) um$} $line -> group x y]} {
            dict set groups $group [list $x $y]
        } elseif {[regexp {^(spare_\d+_\w+) (\S+) (\S+) (\S+)$} $line -> name master x y]} {
            dict set listed $name [list $master $x $y]
        } elseif {[regexp {^revision bit (\d+): (\S+) at (\S+) (\S+), (revision_high_\d+) at (\S+) (\S+)$} $line -> bit low lx ly high hx hy]} {
            dict set revision_pairs $bit [list $low $lx $ly $high $hx $hy]
        } else {
            close $stream
            error "spares: $list_file: line not understood: $line"
        }
    }
    close $stream
    if {[dict size $groups] == 0} {
        error "spares: $list_file lists no group"
    }
    foreach group [dict keys $groups] {
        foreach {role cell} $spare_group {
            if {![dict exists $listed spare_${group}_$role]} {
                fail "$level: group $group lists no $role"
            }
        }
    }

    # each listed spare as placed, tied and open
    set found {}
    foreach name [dict keys $listed] {
        lassign [dict get $listed $name] master x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "$level: $name is missing"
            continue
        }
        dict set found $name $inst
        set cell [[$inst getMaster] getName]
        if {$cell ne $master} {
            fail "$level: $name is $cell, placed as $master"
        }
        if {![string match *_ASAP7_75t_R $cell]} {
            fail "$level: $name is not at the regular threshold voltage ($cell)"
        }
        lassign [$inst getLocation] px py
        if {abs($px - round($x * $dbu)) > 0 || abs($py - round($y * $dbu)) > 0} {
            fail [format "%s: %s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $level $name $x $y \
                [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
        }
        if {$name in $used} continue
        regexp {^spare_(\d+)_(\w+)$} $name -> group role
        set tie_net spare_${group}_tie
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin eq "CLK"} {
                if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                    fail "$level: $name/$pin is not on a clock net"
                }
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL" || [$net getName] ne $tie_net} {
                    fail "$level: $name/$pin is not on $tie_net"
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$role eq "low"} {
                    if {$net eq "NULL" || [$net getName] ne $tie_net} {
                        fail "$level: $name/$pin does not drive $tie_net"
                    }
                } elseif {$net ne "NULL"} {
                    fail "$level: $name/$pin is connected to [$net getName]"
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_\w+$} [$inst getName]] && ![dict exists $listed [$inst getName]]} {
            fail "$level: [$inst getName] is not in the placement's list"
        }
    }

    # each tie net holds its group's inputs and nothing else
    foreach group [dict keys $groups] {
        set net [$block findNet spare_${group}_tie]
        if {$net eq "NULL"} {
            fail "$level: net spare_${group}_tie is missing"
            continue
        }
        foreach iterm [$net getITerms] {
            if {![string match spare_${group}_* [[$iterm getInst] getName]] && [[$iterm getInst] getName] ni $used} {
                fail "$level: spare_${group}_tie reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            fail "$level: spare_${group}_tie reaches a port"
        }
    }

    # revision bits: the tie low drives the bit, its tie high stands beside it, open
    set revision_lines {}
    foreach bit [lsort -integer [dict keys $revision_pairs]] {
        lassign [dict get $revision_pairs $bit] low lx ly high hx hy
        set low_inst [$block findInst $low]
        set high_inst [$block findInst $high]
        if {$low_inst eq "NULL" || $high_inst eq "NULL"} {
            fail "$level: revision bit $bit has lost $low or $high"
            continue
        }
        # a bit that a metal ECO set is driven by its tie high instead
        set driver [expr {$high in $used ? "$high_inst H" : "$low_inst L"}]
        set open [expr {$high in $used ? "$low_inst L" : "$high_inst H"}]
        set bit_net [[[lindex $driver 0] findITerm [lindex $driver 1]] getNet]
        if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
            fail "$level: revision bit $bit: [[lindex $driver 0] getName] drives nothing"
        }
        if {[[[lindex $open 0] findITerm [lindex $open 1]] getNet] ne "NULL"} {
            fail "$level: revision bit $bit: [[lindex $open 0] getName] is connected"
        }
        lassign [$low_inst getLocation] lx ly
        lassign [$high_inst getLocation] hx hy
        set gap [expr {hypot($hx - $lx, $hy - $ly) / $dbu}]
        if {$gap > 2.0} {
            fail [format "%s: revision bit %d: %s stands %.2f um from %s" $level $bit $high $gap $low]
        }
        lappend revision_lines [format "revision bit %d: %s at (%.3f, %.3f), %s at (%.3f, %.3f) um" $bit $low \
            [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] $high [expr {double($hx) / $dbu}] [expr {double($hy) / $dbu}]]
    }

    # the nearest spare of each type from every logic cell
    set bins {}
    dict for {name inst} $found {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set type [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
        dict lappend bins [list $type [expr {int(floor($x / $bin_size))}] [expr {int(floor($y / $bin_size))}]] [list $x $y]
    }
    set types [lsort -unique [lmap {role cell} $spare_group {set cell}]]
    set worst {}
    set where {}
    foreach type $types {
        dict set worst $type 0.0
    }
    set logic 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {^(spare_|revision_high_)} $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr logic
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set bx [expr {int(floor($x / $bin_size))}]
        set by [expr {int(floor($y / $bin_size))}]
        foreach type $types {
            set nearest $bin_size
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [list $type [expr {$bx + $dx}] [expr {$by + $dy}]]
                    if {![dict exists $bins $key]} continue
                    foreach point [dict get $bins $key] {
                        lassign $point sx sy
                        set nearest [expr {min($nearest, hypot($sx - $x, $sy - $y))}]
                    }
                }
            }
            if {$nearest > [dict get $worst $type]} {
                dict set worst $type $nearest
                dict set where $type [format "%s at (%.2f, %.2f)" $name $x $y]
            }
        }
    }
    if {$logic == 0} {
        error "spares: $db_file holds no logic cell"
    }

    puts $output "$level: [dict size $groups] groups, [dict size $listed] spares, $logic logic cells, [dict size $revision_pairs] revision bits"
    foreach group [lsort -integer [dict keys $groups]] {
        lassign [dict get $groups $group] x y
        set cells {}
        foreach {role cell} $spare_group {
            if {[dict exists $listed spare_${group}_$role]} {
                lassign [dict get $listed spare_${group}_$role] master sx sy
                lappend cells [format "%s (%.3f, %.3f)" $role $sx $sy]
            }
        }
        puts $output [format "  group %d at (%.2f, %.2f) um: %s" $group $x $y [join $cells ", "]]
    }
    foreach line $revision_lines {
        puts $output "  $line"
    }
    foreach type $types {
        set distance [dict get $worst $type]
        set shown [expr {$distance >= $bin_size ? [format "over %.0f" $bin_size] : [format "%.2f" $distance]}]
        puts $output "  farthest from a $type spare: $shown um, [dict get $where $type]"
        if {$distance > $distance_bar} {
            fail "$level: [dict get $where $type] is $shown um from the nearest $type spare, over $distance_bar um"
        }
    }
    odb::dbDatabase_destroy $db
}

foreach message $failures {
    puts $output "FAIL $message"
}
close $output
puts [exec cat $::env(OUTPUT_FILE)]
if {[llength $failures]} {
    error "spares: [llength $failures] failures"
}
puts "spares: PASS"
