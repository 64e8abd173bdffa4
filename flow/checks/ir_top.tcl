package require json

proc fail {message} {
    puts "ir top: FAIL, $message"
    exit 1
}

proc read_text {file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# A database made by the flow is dated by its stage stamp, which is written
# only when the stage reruns. A copy without a stamp is dated by its own time.
proc made_at {db_file} {
    set stamp [file rootname $db_file].stamp
    if {[file exists $stamp]} {
        return [list [file mtime $stamp] "by its stamp $stamp"]
    }
    return [list [file mtime $db_file] "by its modification time"]
}

proc require_newer {file db_file} {
    lassign [made_at $db_file] time dated
    if {[file mtime $file] < $time} {
        fail "$file is older than $db_file, dated $dated, so it is not from a run on this layout"
    }
}

# value of one key in one table of a TOML file
proc toml_value {file table key} {
    set inside 0
    foreach line [split [read_text $file] "\n"] {
        if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> name]} {
            set inside [expr {$name eq $table}]
        } elseif {$inside && [regexp "^\\s*$key\\s*=\\s*(.+?)\\s*(#.*)?\$" $line -> value]} {
            return $value
        }
    }
    fail "$file has no $key in \[$table\]"
}

set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set check_dir $build_dir/checks
if {[info exists ::env(CHECK_DIR)]} {
    set check_dir $::env(CHECK_DIR)
}
set platform_dir $build_dir/platform/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set db_file $build_dir/hpcd/6_final.odb
if {[info exists ::env(DB)]} {
    set db_file $::env(DB)
}
set part_db_file $build_dir/hpcd_part/6_final.odb
if {[info exists ::env(PART_DB)]} {
    set part_db_file $::env(PART_DB)
}
set power_file $build_dir/signoff/hpcd/power/instances.tsv
if {[info exists ::env(POWER_FILE)]} {
    set power_file $::env(POWER_FILE)
}
set part_report_file $build_dir/signoff/hpcd_part/report.json
if {[info exists ::env(PART_REPORT)]} {
    set part_report_file $::env(PART_REPORT)
}
set bumps_file signoff/hpcd.bumps.toml
if {[info exists ::env(BUMPS_FILE)]} {
    set bumps_file $::env(BUMPS_FILE)
}
set limits_file signoff/hpcd.limits.toml
set output_file $check_dir/ir_top.txt
set work_dir $check_dir/ir_top
file mkdir $work_dir
file delete $output_file

# limit and stated macro power
set limit_pct [toml_value $limits_file limits ir_drop_pct]
if {![string is double -strict $limit_pct]} {
    fail "cannot read ir_drop_pct '$limit_pct' in $limits_file"
}
set stated_mw [dict create]
set text [toml_value $limits_file power macro_mw]
if {![regexp {^\{(.*)\}$} $text -> pairs]} {
    fail "cannot read macro_mw '$text' in $limits_file"
}
foreach pair [split $pairs ,] {
    if {![regexp {^\s*([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)\s*$} $pair -> master milliwatts]} {
        fail "cannot read macro_mw '$text' in $limits_file"
    }
    dict set stated_mw $master $milliwatts
}

# partition power from its own sign-off run
if {![file exists $db_file]} {
    fail "$db_file is missing"
}
if {![file exists $part_db_file]} {
    fail "$part_db_file is missing"
}
set part_text [read_text $part_report_file]
require_newer $part_report_file $part_db_file
if {[catch {json::json2dict $part_text} part_report]} {
    fail "$part_report_file is not JSON"
}
if {![dict exists $part_report name] || ![dict exists $part_report figures power_mw]} {
    fail "$part_report_file gives no name or power_mw"
}
set part_master [dict get $part_report name]
set part_mw [dict get $part_report figures power_mw]
if {![string is double -strict $part_mw] || $part_mw <= 0} {
    fail "$part_report_file gives power_mw '$part_mw'"
}

# power of the top's own instances, from the sign-off run on this layout
set lines [split [string trimright [read_text $power_file] "\n"] "\n"]
require_newer $power_file $db_file
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$power_file has an unknown header"
}
set listed_power [dict create]
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "cannot read line $number of $power_file: '$line'"
    }
    dict set listed_power [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
}

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Every instance takes its figure from the report, and a macro adds its
# stated power, as the sign-off's power settings define it. A partition's
# stated power is its own run's. Partitions and macros draw nothing
# themselves, since their power goes to the sinks below.
set partitions {}
set macros {}
set spread_watts [dict create]
set total [dict create cells 0.0 macros 0.0 stated 0.0 partitions 0.0]
set unmatched {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $listed_power $name] || [lindex [dict get $listed_power $name] 0] ne $master} {
        lappend unmatched $name
        continue
    }
    set watts [lindex [dict get $listed_power $name] 1]
    dict unset listed_power $name
    if {$master eq $part_master} {
        lappend partitions $inst
        dict set spread_watts $inst [expr {$part_mw * 1e-3}]
        psm::set_inst_power $inst $scene 0.0
        continue
    }
    set is_macro [[$inst getMaster] isBlock]
    if {$is_macro} {
        dict set total macros [expr {[dict get $total macros] + $watts}]
    } else {
        dict set total cells [expr {[dict get $total cells] + $watts}]
    }
    if {[dict exists $stated_mw $master]} {
        set extra [expr {[dict get $stated_mw $master] * 1e-3}]
        dict set total stated [expr {[dict get $total stated] + $extra}]
        set watts [expr {$watts + $extra}]
    }
    if {$is_macro} {
        lappend macros $inst
        dict set spread_watts $inst $watts
        psm::set_inst_power $inst $scene 0.0
    } else {
        psm::set_inst_power $inst $scene $watts
    }
}
if {[llength $unmatched]} {
    fail "[llength $unmatched] instances of $db_file have no row of their own cell in $power_file (first [lindex $unmatched 0])"
}
if {[dict size $listed_power]} {
    fail "[dict size $listed_power] rows of $power_file name no instance of $db_file (first [lindex [dict keys $listed_power] 0])"
}
if {[llength $partitions] == 0} {
    fail "$db_file holds no $part_master"
}
dict set total partitions [expr {[llength $partitions] * $part_mw * 1e-3}]

# Resistances are the ASAP7 platform's setRC.tcl figures. A layer's sheet
# resistance is its resistance per micron times its width, and a via's is
# per cut. M8 and M9 have no figure there, so they
# take M7's sheet resistance, as the sign-off's drop analysis does.
set rc_file $platform_dir/setRC.tcl
set wire_ohms [dict create]
set via_ohms [dict create]
foreach line [split [read_text $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohms]} {
        set layer [$tech findLayer $name]
        dict set wire_ohms $name [expr {$kohms * 1e3 * [$layer getWidth] / $units}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohms]} {
        dict set via_ohms $name [expr {$kohms * 1e3}]
    }
}
set top_supply_layer [$tech findLayer M9]
set last [dict create ROUTING "" CUT ""]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set type [$layer getType]
    if {$type eq "ROUTING" && [dict exists $wire_ohms $name]} {
        dict set last ROUTING [dict get $wire_ohms $name]
    } elseif {$type eq "CUT" && [dict exists $via_ohms $name]} {
        dict set last CUT [dict get $via_ohms $name]
    } elseif {$type ni {ROUTING CUT} || $name eq "V0"} {
        continue
    }
    if {[dict get $last $type] eq ""} {
        fail "$rc_file gives no resistance for $name or a layer below it"
    }
    $layer setResistance [dict get $last $type]
    puts [format "resistance of %s: %.4g Ohm" $name [dict get $last $type]]
    if {$layer eq $top_supply_layer} {
        break
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0.7
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# Sinks along the supply pins of partitions and macros
# The solver joins every pin shape of an instance at one node, so a
# partition or SRAM fed through its own pins would draw its whole current
# at one point. Instead each of them draws nothing and its power is spread
# in equal shares over small sinks along its supply pins. A sink is an
# unused kit cell whose supply pins are cut down, in this session only, to
# one point on the layer of those pins, with one such cell for each layer.
# A partition takes its M6 pins, where the top's grid feeds it, and a macro
# the top layer of its own pins.
set m6 [$tech findLayer M6]
set pin_layer [dict create]
foreach inst [concat $partitions $macros] {
    foreach rail {VDD VSS} {
        if {$inst in $partitions} {
            dict set pin_layer $inst $rail $m6
            continue
        }
        set mterm [[$inst getMaster] findMTerm $rail]
        if {$mterm eq "NULL"} {
            fail "[$inst getName] has no $rail pin"
        }
        set top ""
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
                    set top $layer
                }
            }
        }
        if {$top eq ""} {
            fail "[$inst getName] has no $rail pin shape on a routing layer"
        }
        dict set pin_layer $inst $rail $top
    }
}

set used [dict create]
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] 1
}
set sink_masters [dict create]
foreach inst [dict keys $pin_layer] {
    foreach layer [dict values [dict get $pin_layer $inst]] {
        if {[dict exists $sink_masters $layer]} continue
        set sink_master ""
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[dict exists $used [$master getName]] || ![$master isCore]} continue
                if {[$master findMTerm VDD] ne "NULL" && [$master findMTerm VSS] ne "NULL"} {
                    set sink_master $master
                    break
                }
            }
            if {$sink_master ne ""} break
        }
        if {$sink_master eq ""} {
            fail "no unused cell with VDD and VSS pins is left for the sinks on [$layer getName]"
        }
        dict set used [$sink_master getName] 1
        set point [$layer getWidth]
        foreach rail {VDD VSS} {
            set mpins [[$sink_master findMTerm $rail] getMPins]
            foreach mpin $mpins {
                foreach box [$mpin getGeometry] {
                    odb::dbBox_destroy $box
                }
            }
            odb::dbBox_create [lindex $mpins 0] $layer 0 0 $point $point
        }
        dict set sink_masters $layer $sink_master
        puts "sinks on [$layer getName]: [$sink_master getName] cut to one point"
    }
}

# A partition's sinks are 2.7 um apart, half its M5 strap pitch. A macro's
# are as far apart as its neighbouring pin shapes of one rail (0.768 um on
# fakeram_256x64), so they cover its array in a square mesh.
set part_pitch [expr {round(2.7 * $units)}]
set sink_owner [dict create]
set sink_count [dict create]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    foreach inst [concat $partitions $macros] {
        set name [string map {\\ {}} [$inst getName]]
        set kind [expr {$inst in $partitions ? "partition" : "macro"}]
        set layer [dict get $pin_layer $inst $rail]
        set sink_master [dict get $sink_masters $layer]
        set point [$layer getWidth]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            fail "$name is placed $orient, which the sinks do not follow"
        }
        lassign [$inst getLocation] origin_x origin_y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]

        set shapes {}
        foreach mpin [[[$inst getMaster] findMTerm $rail] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer} continue
                set x_min [$box xMin]
                set x_max [$box xMax]
                set y_min [$box yMin]
                set y_max [$box yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
                }
                lappend shapes [list $x_min $y_min $x_max $y_max]
            }
        }
        if {[llength $shapes] == 0} {
            fail "$name has no $rail pin on [$layer getName]"
        }

        if {$kind eq "partition"} {
            set pitch $part_pitch
        } else {
            set centres {}
            foreach shape $shapes {
                lassign $shape x_min y_min x_max y_max
                lappend centres [expr {$x_max - $x_min >= $y_max - $y_min ? $y_min + $y_max : $x_min + $x_max}]
            }
            set centres [lsort -integer -unique $centres]
            if {[llength $centres] < 2} {
                fail "$name has one $rail pin shape on [$layer getName], which gives no sink pitch"
            }
            set pitch ""
            foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
                set step [expr {($high - $low) / 2}]
                if {$pitch eq "" || $step < $pitch} {
                    set pitch $step
                }
            }
        }

        set sinks {}
        foreach shape $shapes {
            lassign $shape x_min y_min x_max y_max
            set horizontal [expr {$x_max - $x_min >= $y_max - $y_min}]
            set length [expr {$horizontal ? $x_max - $x_min : $y_max - $y_min}]
            for {set along [expr {$pitch / 2}]} {$along < $length} {incr along $pitch} {
                if {$horizontal} {
                    set x [expr {$origin_x + $x_min + $along}]
                    set y [expr {$origin_y + ($y_min + $y_max) / 2}]
                } else {
                    set x [expr {$origin_x + ($x_min + $x_max) / 2}]
                    set y [expr {$origin_y + $y_min + $along}]
                }
                set sink_name ir_sink_${rail}_[dict size $sink_owner]
                set sink [odb::dbInst_create $block $sink_master $sink_name]
                $sink setLocation [expr {$x - $point / 2}] [expr {$y - $point / 2}]
                $sink setPlacementStatus FIRM
                [$sink findITerm $rail] connect $net
                lappend sinks $sink
                dict set sink_owner $sink_name [list $name $kind]
            }
        }
        foreach sink $sinks {
            psm::set_inst_power $sink $scene [expr {[dict get $spread_watts $inst] / [llength $sinks]}]
        }
        dict incr sink_count "$rail $kind" [llength $sinks]
        puts [format "%s sinks of %s: %d on %s, %.3f um apart" $rail $name [llength $sinks] [$layer getName] [expr {double($pitch) / $units}]]
    }
}

# bump points, the only sources
set sources [dict create]
set rail ""
set number 0
foreach line [split [read_text $bumps_file] "\n"] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\[power\.sources\]$} $line]} continue
    if {[regexp {^(\w+) = \[$} $line -> rail]} {
        dict set sources $rail {}
    } elseif {$rail ne "" && [regexp {^\s*\["(\w+)", ([0-9.]+), ([0-9.]+)\],?$} $line -> layer x y]} {
        dict lappend sources $rail [list $layer [expr {round($x * $units)}] [expr {round($y * $units)}]]
    } elseif {$rail ne "" && [regexp {^\]$} $line]} {
        set rail ""
    } else {
        fail "cannot read line $number of $bumps_file: '$line'"
    }
}

set results [dict create]
foreach rail {VDD VSS} {
    if {![dict exists $sources $rail] || [llength [dict get $sources $rail]] == 0} {
        fail "$bumps_file gives no points for $rail"
    }
    set net [$block findNet $rail]

    # A point takes a square of the strap under it, and a point off the
    # rail's own straps means that the bump file belongs to another grid.
    set straps [dict create]
    foreach source [dict get $sources $rail] {
        dict set straps [lindex $source 0] {}
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {![dict exists $straps $name]} continue
            dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes {}
    set missed {}
    foreach source [dict get $sources $rail] {
        lassign $source name x y
        set found ""
        foreach strap [dict get $straps $name] {
            lassign $strap x_min y_min x_max y_max
            if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                set found $strap
                break
            }
        }
        if {$found eq ""} {
            lappend missed [format "%s (%.3f, %.3f)" $name [expr {double($x) / $units}] [expr {double($y) / $units}]]
            continue
        }
        lassign $found x_min y_min x_max y_max
        set half [expr {min($x_max - $x_min, $y_max - $y_min) / 2}]
        lappend boxes [list [$tech findLayer $name] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
    if {[llength $missed]} {
        fail "[llength $missed] $rail points of $bumps_file lie on no $rail strap of $db_file (first [lindex $missed 0])"
    }

    # The solver feeds a net at every pin of it, so the grid's own pins
    # become plain wires and the bump points become the only pin.
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net ${rail}_bumps]
    }
    set pin [odb::dbBPin_create $port]
    foreach box $boxes {
        odb::dbBox_create $pin {*}$box
    }
    $pin setPlacementStatus FIRM

    set voltage_file $work_dir/$rail.voltage.csv
    file delete $voltage_file
    if {[catch {check_power_grid -net $rail} message]} {
        fail "$rail grid is not connected: $message"
    }
    if {[catch {analyze_power_grid -net $rail -voltage_file $voltage_file} message]} {
        fail "analyze_power_grid on $rail: $message"
    }

    # worst and mean over every terminal, and over each kind of sink
    set lines [split [string trimright [read_text $voltage_file] "\n"] "\n"]
    if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        fail "$voltage_file has an unknown header"
    }
    set count 0
    set sum 0.0
    set worst [list -1.0]
    set worst_pins [dict create partition [list -1.0] macro [list -1.0]]
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line ,]
        lassign $fields name terminal layer x y volts
        if {[llength $fields] != 6 || ![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
            fail "cannot read line $number of $voltage_file: '$line'"
        }
        set drop [expr {$rail eq "VDD" ? 0.7 - $volts : $volts}]
        incr count
        set sum [expr {$sum + $drop}]
        if {[dict exists $sink_owner $name]} {
            lassign [dict get $sink_owner $name] owner kind
            set place [format "%s pin (%.2f, %.2f)" $owner $x $y]
            if {$drop > [lindex [dict get $worst_pins $kind] 0]} {
                dict set worst_pins $kind [list $drop $place]
            }
        } else {
            set place [format "%s (%.2f, %.2f)" $name $x $y]
        }
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $place]
        }
    }
    if {$count == 0 || [lindex [dict get $worst_pins partition] 0] < 0} {
        fail "$voltage_file holds no terminal or no partition pin"
    }
    if {[llength $macros] && [lindex [dict get $worst_pins macro] 0] < 0} {
        fail "$voltage_file holds no macro pin"
    }
    dict set results $rail [list {*}$worst [expr {$sum / $count}] $worst_pins [llength [dict get $sources $rail]]]
}

# result
set total_w [expr {[dict get $total cells] + [dict get $total macros] + [dict get $total stated] + [dict get $total partitions]}]
set lines {}
lappend lines "[$block getName] static drop from the bump points, with the power of each partition and macro spread over its supply pins"
lappend lines [format "power %.2f mW: cells %.2f mW, %d macros %.2f mW and %.2f mW stated, %d partitions of %.2f mW" \
    [expr {$total_w * 1e3}] [expr {[dict get $total cells] * 1e3}] [llength $macros] [expr {[dict get $total macros] * 1e3}] \
    [expr {[dict get $total stated] * 1e3}] [llength $partitions] $part_mw]
lappend lines "database $db_file, powers $power_file and $part_report_file, sources $bumps_file"
lappend lines ""
lappend lines [format "%-4s  %-17s  %-50s  %-8s  %-17s  %-17s  %s" rail worst at mean "partition pins" "macro pins" limit]
set over {}
foreach rail {VDD VSS} {
    lassign [dict get $results $rail] drop place mean worst_pins points
    set line [format "%-4s  %6.3f%% %6.2f mV  %-50s  %5.2f mV" $rail \
        [expr {$drop / 0.7 * 100}] [expr {$drop * 1e3}] $place [expr {$mean * 1e3}]]
    foreach kind {partition macro} {
        set pin_drop [lindex [dict get $worst_pins $kind] 0]
        if {$pin_drop < 0} {
            append line [format "  %-17s" none]
        } else {
            append line [format "  %6.3f%% %6.2f mV" [expr {$pin_drop / 0.7 * 100}] [expr {$pin_drop * 1e3}]]
        }
    }
    append line [format "  %g%%" $limit_pct]
    if {$drop / 0.7 * 100 > $limit_pct} {
        append line "  over"
        lappend over $rail
    }
    lappend lines $line
}
foreach rail {VDD VSS} {
    lassign [dict get $results $rail] drop place mean worst_pins points
    foreach kind {partition macro} {
        if {![dict exists $sink_count "$rail $kind"]} continue
        lappend lines "$rail $kind pins worst at [lindex [dict get $worst_pins $kind] 1], [dict get $sink_count "$rail $kind"] sinks"
    }
    lappend lines "$rail $points source points"
}
set stream [open $output_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

if {[llength $over]} {
    puts [format "ir top: FAIL, %s over %g%%" [join $over " and "] $limit_pct]
    exit 1
}
puts [format "ir top: PASS, every rail at most %g%%" $limit_pct]
