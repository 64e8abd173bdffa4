if {![info exists ::env(MODE)] || $::env(MODE) ne "func"} {
    error "boundary clock: MODE must be func"
}

# Flat timing's own session is loaded first, so the netlists, parasitics,
# constraints and derates are the same as flat-timing's. It also writes flat
# timing's report and figures for this mode and corner again.
source flow/checks/flat_timing.tcl

lassign [dict get {ss {max setup} ff {min hold}} $corner] side check
if {![sta::crpr_enabled]} {
    error "boundary clock: clock reconvergence pessimism removal is off"
}

# clk registers on each side of the boundary
set top_registers {}
set partition_registers {}
foreach cell [all_registers -clock clk -cells] {
    set name [get_full_name $cell]
    set owner top
    foreach inst $partitions {
        if {[string first $inst/ $name] == 0} {
            set owner $inst
        }
    }
    if {$owner eq "top"} {
        lappend top_registers $cell
    } else {
        dict lappend partition_registers $owner $cell
    }
}
if {![llength $top_registers]} {
    error "boundary clock: no clk registers found in the top"
}
foreach inst $partitions {
    if {![dict exists $partition_registers $inst]} {
        error "boundary clock: no clk registers found in $inst"
    }
}

# worst path each way across each partition's boundary
proc full_names {objects} {
    set names {}
    foreach object $objects {
        lappend names [get_full_name $object]
    }
    return $names
}

set paths {}
foreach inst $partitions {
    foreach direction {in out} {
        if {$direction eq "in"} {
            set from $top_registers
            set to [dict get $partition_registers $inst]
        } else {
            set from [dict get $partition_registers $inst]
            set to $top_registers
        }
        set ends [find_timing_paths -path_delay $side -from $from -to $to \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set path_end [lindex $ends 0]
        if {$path_end eq "" || ![string is double -strict [get_property $path_end slack]]
            || abs([get_property $path_end slack]) > 1e20} {
            error "boundary clock: no $check path $direction $inst"
        }

        # The expanded path runs from the clock port through the launch
        # tree and the data path to the endpoint.
        set pin_objects [lreverse [[$path_end path] pins]]
        set pins [full_names $pin_objects]
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set start_index [lsearch -exact $pins $start]
        if {$start_index < 1 || [lindex $pins end] ne $end} {
            error "boundary clock: cannot split the path from $start to $end into clock and data"
        }
        set capture_pins [lreverse [full_names [[$path_end target_clk_path] pins]]]
        set launch_pins [lrange $pins 0 [expr {$start_index - 1}]]

        # last pin shared by the launch and capture clock paths
        set common ""
        foreach launch_pin $launch_pins capture_pin $capture_pins {
            if {$launch_pin ne $capture_pin} break
            set common $launch_pin
        }
        if {$common eq ""} {
            error "boundary clock: the clock paths from $start to $end share no pin"
        }

        set end_edge [expr {[$path_end end_transition] eq "^" ? "-rise_to" : "-fall_to"}]
        set through {}
        foreach pin [lrange $pin_objects [expr {$start_index + 1}] end-1] {
            lappend through -through $pin
        }
        dict set paths "$inst $direction" [dict create \
            start_cell [get_cells -of_objects [lindex $pin_objects $start_index]] \
            start $start end $end end_pin [lindex $pin_objects end] end_edge $end_edge \
            through $through pins $pins common $common \
            launch_clock [lindex $launch_pins end] capture_clock [lindex $capture_pins end] \
            slack_found [get_property $path_end slack]]
    }
}

# Each later search is held to the same pins, so a derate change cannot
# move it onto another path between the same registers.
proc path_spec {path} {
    return [list -from [dict get $path start_cell] {*}[dict get $path through] \
                [dict get $path end_edge] [dict get $path end_pin]]
}

proc path_slack {path} {
    set ends [find_timing_paths -path_delay $::side {*}[path_spec $path] \
                  -group_path_count 1 -endpoint_path_count 1]
    set path_end [lindex $ends 0]
    if {$path_end eq ""} {
        error "boundary clock: the path from [dict get $path start] to [dict get $path end] is gone"
    }
    if {[lreverse [full_names [[$path_end path] pins]]] ne [dict get $path pins]} {
        error "boundary clock: the path from [dict get $path start] to [dict get $path end] changed its pins"
    }
    return [get_property $path_end slack]
}

# clock arrivals and pessimism credit, from the expanded report
set number {-?[0-9]+\.[0-9]+}
dict for {key path} $paths {
    # The body runs in the scope of with_output_to_variable, so it reads
    # its arguments from globals.
    set spec [path_spec $path]
    with_output_to_variable text {
        report_checks -path_delay $::side {*}$::spec -format full_clock_expanded -digits 2
    }
    set section launch
    set edges {}
    set arrivals {}
    set credit ""
    foreach line [split $text \n] {
        if {[regexp "^\\s*$number\\s+($number)\\s+clock clk \\((rise|fall) edge\\)" $line -> time]} {
            dict set edges $section $time
        } elseif {[regexp {data arrival time} $line]} {
            set section capture
        } elseif {[regexp "^\\s*$number\\s+($number)\\s+\[\\^v\]\\s+(\\S+) \\(" $line -> time pin]} {
            dict set arrivals $section $pin $time
        } elseif {[regexp "^\\s*($number)\\s+$number\\s+clock reconvergence pessimism" $line -> value]} {
            set credit [expr {abs($value)}]
        }
    }
    set common [dict get $path common]
    set figures {}
    foreach {name section} [list launch_clock launch capture_clock capture common launch common capture] {
        set pin [dict get $path $name]
        if {![dict exists $edges $section] || ![dict exists $arrivals $section $pin] || $credit eq ""} {
            error "boundary clock: cannot read the clock path at $pin from the report of $key"
        }
        lappend figures [expr {[dict get $arrivals $section $pin] - [dict get $edges $section]}]
    }
    lassign $figures launch capture common_launch common_capture
    dict set paths $key launch_arrival $launch
    dict set paths $key capture_arrival $capture
    dict set paths $key common_launch $common_launch
    dict set paths $key common_capture $common_capture
    dict set paths $key credit $credit
    set slack [path_slack $path]
    if {abs($slack - [dict get $path slack_found]) > 0.01} {
        error "boundary clock: $key times at $slack ps when held to its pins, against [dict get $path slack_found] ps"
    }
    dict set paths $key slack $slack
}

# Derates off in two steps, clock paths first and then everything. The two
# slack changes add up to the whole cost of the derates.
foreach derate {-cell_delay -net_delay} {
    foreach early_late {-early -late} {
        set_timing_derate -clock $early_late $derate 1.0
    }
}
dict for {key path} $paths {
    dict set paths $key slack_data_derated [path_slack $path]
}
unset_timing_derate
dict for {key path} $paths {
    dict set paths $key slack_underated [path_slack $path]
}

# table
set lines {}
lappend lines "worst $check paths across the partition boundary, func mode at [string toupper $corner]"
lappend lines "CRPR on ([sta::crpr_mode]), times in ps, clock arrivals from the clock edge"
lappend lines [string trimright [format "%-18s %7s %15s %15s %6s %23s" \
                   "" "" "clock arrival" "common pin" "" "slack change, derate off"]]
lappend lines [format "%-8s %-9s %7s %7s %7s %7s %7s %6s %7s %7s %7s  %s" \
                   partition direction slack launch capture launch capture CRPR total clock data "common pin"]
set notes {}
dict for {key path} $paths {
    lassign $key inst direction
    dict with path {
        set cost [expr {$slack_underated - $slack}]
        set clock_share [expr {$slack_data_derated - $slack}]
        set data_share [expr {$slack_underated - $slack_data_derated}]
        if {[llength [get_ports -quiet $common]]} {
            set common "$common (port)"
        }
        lappend lines [format "%-8s %-9s %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %7.1f %7.1f %7.1f  %s" \
                           $inst $direction $slack $launch_arrival $capture_arrival \
                           $common_launch $common_capture $credit $cost $clock_share $data_share $common]
        lappend notes "$inst $direction: $start to $end"
    }
}
set stream [open $check_dir/boundary_clock_${mode}_$corner.txt w]
puts $stream [join [concat $lines [list ""] $notes] \n]
close $stream
puts [join [concat $lines [list ""] $notes] \n]
