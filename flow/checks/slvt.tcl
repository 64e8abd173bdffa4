set limit_pct 32.0

if {![info exists ::env(LEVEL_DBS)] || [llength $::env(LEVEL_DBS)] == 0} {
    error "slvt: LEVEL_DBS names no database"
}
set output_file $::env(OUTPUT_FILE)

# standard cells of one level, by threshold flavour
# Taps, fill and decap are left out. Partitions and SRAMs are blocks and
# are counted at their own level or not at all.
proc count_cells {file} {
    if {![file exists $file]} {
        error "$file is missing"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message]} {
        odb::dbDatabase_destroy $db
        error "$file cannot be read: $message"
    }
    set block [[$db getChip] getBlock]
    set counts [dict create cells 0 slvt 0 tap 0 fill 0 decap 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        if {[$master isBlock] || [string match PAD* $type] || [string match COVER* $type]} {
            continue
        } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            dict incr counts tap
        } elseif {[string match DECAP* $name]} {
            dict incr counts decap
        } elseif {$type eq "CORE_SPACER" || [string match FILL* $name]} {
            dict incr counts fill
        } else {
            dict incr counts cells
            if {[string match *_ASAP7_75t_SL $name]} {
                dict incr counts slvt
            }
        }
    }
    set name [$block getName]
    odb::dbDatabase_destroy $db
    if {[dict get $counts cells] == 0} {
        error "$file holds no standard cells"
    }
    return [list $name $counts]
}

set failed 0
set lines {}
foreach file $::env(LEVEL_DBS) {
    if {[catch {count_cells $file} result]} {
        lappend lines "slvt: $result"
        set failed 1
        continue
    }
    lassign $result level counts
    set percent [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
    set verdict [expr {$percent > $limit_pct ? "over" : "within"}]
    lappend lines [format "%-10s %6d of %6d standard cells SLVT (%.1f%%), %s the %g%% limit; not counted: %d tap, %d fill, %d decap" \
        $level [dict get $counts slvt] [dict get $counts cells] $percent $verdict $limit_pct \
        [dict get $counts tap] [dict get $counts fill] [dict get $counts decap]]
    if {$verdict eq "over"} {
        set failed 1
    }
}

file mkdir [file dirname $output_file]
set stream [open $output_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {$failed} {
    puts "slvt: FAIL"
    exit 1
}
puts "slvt: PASS"
