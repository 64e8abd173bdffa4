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

# branch balance for hold
# Global routing estimates a wire with one capacitance per layer, and a clock
# wire that runs alone extracts at about half of that. Branches of the
# register tree that were balanced on the estimate therefore move apart on
# the extracted wires (top-route-7: the input stage's registers 23 ps earlier
# on one branch and 8 ps on its neighbour; clknet_1_1_0_clk_regs, 43 um of
# M4, 8.98 fF estimated and 4.11 fF extracted). The leaf and branch
# buffers that clock either end of a path below the hold target, leaves
# first, take the threshold voltage that leaves the least hold shortfall at
# FF. The partition trunks, the delay line and the strip trunk keep the trim
# above. Setup at SS must stay 10 ps above the hold stage's floor, since the
# boundary margin is not yet applied in this session.
source flow/hpcd/hold.tcl
set branch_setup_floor [expr {$setup_floor + 10.0}]

proc hold_shortfall {} {
    set sum 0.0
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {$::hold_target - 0.001}]] {
        set sum [expr {$sum + $::hold_target - [get_property $path slack]}]
    }
    return $sum
}

proc branch_buffer {inst} {
    if {$inst in $::trim_buffers || ![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach pattern {strip_* clkbuf_macro_*} {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    set net [[$inst findITerm Y] getNet]
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

set depths {}
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_target - 0.001}]] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set clock_term [[sta::sta_to_db_inst $cell] findITerm CLK]
        if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
        set driver [[$clock_term getNet] getFirstOutput]
        set depth 0
        while {$driver ne "NULL" && [branch_buffer [$driver getInst]]} {
            set name [[$driver getInst] getName]
            if {![dict exists $depths $name] || [dict get $depths $name] > $depth} {
                dict set depths $name $depth
            }
            incr depth
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
    }
}

set before_shortfall [hold_shortfall]
set before_hold [worst_slack -min -corner ff]
set balanced 0
foreach entry [lsort -integer -index 1 [lsort -index 0 [lmap {name depth} $depths {list $name $depth}]]] {
    set inst [$block findInst [lindex $entry 0]]
    set original [$inst getMaster]
    set kept $original
    set least [hold_shortfall]
    set setup [worst_slack -max -corner ss]
    set hold [worst_slack -min -corner ff]
    set slews [sta::max_slew_violation_count]
    regexp {^(.*_)([A-Z]+)$} [$original getName] -> stem flavour
    foreach other {R L SL} {
        set alternative [[ord::get_db] findMaster $stem$other]
        if {$other eq $flavour || $alternative eq "NULL" || [$alternative getWidth] != [$original getWidth]} continue
        $inst swapMaster $alternative
        set value [hold_shortfall]
        if {$value < $least - 0.01 && [worst_slack -max -corner ss] >= min($setup, $branch_setup_floor) &&
                [worst_slack -min -corner ff] >= $hold && [sta::max_slew_violation_count] <= $slews} {
            set kept $alternative
            set least $value
        }
    }
    $inst swapMaster $kept
    if {$kept ne $original} {
        incr balanced
    }
}
report_skews "after the branch balance" [trim_skews]
puts [format "clock trim: %d of %d branch buffers swapped, hold at FF %.1f to %.1f ps, shortfall below %.1f ps %.1f to %.1f ps" \
    $balanced [dict size $depths] $before_hold [worst_slack -min -corner ff] $hold_target $before_shortfall [hold_shortfall]]
