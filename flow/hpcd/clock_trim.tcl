# clock trim by threshold voltage
# The tree was aimed on estimated wires, and extraction of top-route-3 put the
# partition pins 6 to 79 ps and the top's registers 65 ps earlier than the
# placement estimate did. Here, on the extracted wires, the buffers that feed
# the partition pins and the delay line at the top's root take the threshold
# voltage that brings each partition's registers nearest the top's at SS and
# FF. A swap keeps every wire.

set partition_latency {}
foreach {corner report} $level_latency_reports {
    set stream [open $report]
    set text [read $stream]
    close $stream
    # late at SS, early at FF, as the arrivals below are read
    set pattern [dict get {ss {mean register clock latency ([0-9.]+) ps} ff {mean early register clock latency ([0-9.]+) ps}} $corner]
    if {![regexp $pattern $text -> latency]} {
        error "clock trim: $report gives no [lindex [split $pattern (] 0]"
    }
    dict set partition_latency $corner $latency
}

set trim_registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend trim_registers $pin
    }
}

# buffers from the port to each partition pin, and the delay line
set trim_pins {}
set trim_buffers {}
foreach inst [macro_insts hpcd_part] {
    set term [$inst findITerm clk]
    lappend trim_pins [get_pins [$inst getName]/clk]
    set driver [[$term getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend trim_buffers [$driver getInst]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
}
foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
        lappend trim_buffers $inst
    }
}

# SS and FF skew of the top's registers against each partition's
proc trim_skews {} {
    set late {}
    set early {}
    foreach pin $::trim_registers {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set top_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set top_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    set skews {}
    foreach pin $::trim_pins {
        lappend skews [expr {$top_late - [get_property $pin arrival_max_rise] - [dict get $::partition_latency ss]}]
        lappend skews [expr {$top_early - [get_property $pin arrival_min_rise] - [dict get $::partition_latency ff]}]
    }
    return $skews
}

# The FF skew counts twice, since a picosecond there is about two at SS.
proc trim_cost {skews} {
    set worst_late 0.0
    set worst_early 0.0
    foreach {late early} $skews {
        set worst_late [expr {max($worst_late, abs($late))}]
        set worst_early [expr {max($worst_early, abs($early))}]
    }
    return [expr {$worst_late + 2.0 * $worst_early}]
}

proc report_skews {when skews} {
    set line "clock trim $when, top minus partition at SS/FF:"
    foreach pin $::trim_pins {late early} $skews {
        append line [format " %s %.1f/%.1f" [get_full_name $pin] $late $early]
    }
    puts $line
}

# effect of each swap alone
set base [trim_skews]
report_skews before $base
set moves {}
foreach inst $trim_buffers {
    set master [$inst getMaster]
    regexp {^(.*_)([A-Z]+)$} [$master getName] -> stem flavour
    foreach other {R L SL} {
        set alternative [[ord::get_db] findMaster $stem$other]
        if {$other eq $flavour || $alternative eq "NULL" || [$alternative getWidth] != [$master getWidth]} continue
        $inst swapMaster $alternative
        lappend moves [list $inst $alternative [lmap after [trim_skews] before $base {expr {$after - $before}}]]
        $inst swapMaster $master
    }
}

# Swaps are taken one at a time, each the one that lowers the cost most, on
# the sum of their effects alone, one swap a buffer.
set current $base
set chosen {}
while {1} {
    set best ""
    set best_cost [expr {[trim_cost $current] - 0.5}]
    foreach move $moves {
        lassign $move inst alternative delta
        if {[dict exists $chosen $inst]} continue
        set cost [trim_cost [lmap value $current change $delta {expr {$value + $change}}]]
        if {$cost < $best_cost} {
            set best $move
            set best_cost $cost
        }
    }
    if {$best eq ""} break
    lassign $best inst alternative delta
    dict set chosen $inst $alternative
    set current [lmap value $current change $delta {expr {$value + $change}}]
}

set originals {}
dict for {inst alternative} $chosen {
    dict set originals $inst [$inst getMaster]
    $inst swapMaster $alternative
}
set trimmed [trim_skews]
if {[trim_cost $trimmed] < [trim_cost $base]} {
    report_skews after $trimmed
    puts "clock trim: [dict size $chosen] buffers swapped, cost [format %.1f [trim_cost $base]] to [format %.1f [trim_cost $trimmed]] ps"
} else {
    dict for {inst master} $originals {
        $inst swapMaster $master
    }
    puts "clock trim: no gain on the extracted wires ([format %.1f [trim_cost $trimmed]] ps against [format %.1f [trim_cost $base]] ps), nothing swapped"
}
