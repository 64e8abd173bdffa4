foreach name {VIEW_SESSION CORNER CHECK_DIR PLATFORM_DIR TOP_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "view ports: $name is not set"
    }
}
set session $::env(VIEW_SESSION)
set corner $::env(CORNER)
set check_dir $::env(CHECK_DIR)
set top_netlist $::env(TOP_NETLIST)
if {$session ni {flat part top}} {
    error "view ports: unknown session $session"
}
if {![dict exists {ss {max setup} ff {min hold}} $corner]} {
    error "view ports: unknown corner $corner"
}
set view_stem $check_dir/view_ports_$corner
file mkdir $check_dir
file delete $view_stem.$session.txt

proc slack_of {object} {
    set value [get_property $object slack_$::view_side]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# worst slack over a set of leaf pins, empty when none is timed
proc worst_of {pins} {
    set worst ""
    foreach pin $pins {
        set value [slack_of $pin]
        if {$value ne "" && ($worst eq "" || $value < $worst)} {
            set worst $value
        }
    }
    return $worst
}

# Loads of a net in the top are leaf pins, output ports, or the leaf pins
# behind another partition's input.
proc net_loads {net} {
    set found [get_ports -quiet -of_objects $net -filter "direction == output"]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_hierarchical]} {
            set found [concat $found [net_loads [get_nets [get_full_name $pin]]]]
        } else {
            lappend found $pin
        }
    }
    return $found
}

proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

proc top_port_lines {{budgeted {}}} {
    set lines {}
    set clocks [clock_ports]
    foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
        foreach port $ports {
            set name [get_full_name $port]
            if {$name in $clocks || ([llength $budgeted] && $name ni $budgeted)} continue
            lappend lines [list hpcd $direction $name [slack_of $port]]
        }
    }
    return $lines
}

# Paths into a partition are seen at the pin in a view and at the leaf
# loads inside the partition when flat. Paths out of it end at the loads
# outside, in either case. A pin without loads has no path.
proc partition_pin_lines {instances flat} {
    set lines {}
    foreach inst $instances {
        foreach pin [get_pins $inst/*] {
            set name [get_full_name $pin]
            set port [string range $name [string length $inst/] end]
            if {$port in {clk VDD VSS}} continue
            set direction [get_property $pin direction]
            if {$direction eq "input"} {
                if {$flat} {
                    set loads [net_loads [get_nets $name]]
                } else {
                    set loads [list $pin]
                }
                set label in
            } elseif {$direction eq "output"} {
                set loads {}
                foreach load [net_loads [get_nets -of_objects $pin]] {
                    if {[string first $inst/ [get_full_name $load]] != 0} {
                        lappend loads $load
                    }
                }
                set label out
            } else {
                continue
            }
            lappend lines [list hpcd_part $label $name [worst_of $loads]]
        }
    }
    return $lines
}

proc write_lines {file lines} {
    set stream [open $file w]
    foreach line $lines {
        puts $stream $line
    }
    close $stream
}

proc read_lines {file} {
    if {![file exists $file]} {
        error "view ports: $file is missing"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set lines {}
    foreach line [split [string trim $text] "\n"] {
        if {[llength $line] != 4} {
            error "view ports: cannot read '$line' in $file"
        }
        lappend lines $line
    }
    return $lines
}

proc require_files {files} {
    foreach file $files {
        if {![file exists $file]} {
            error "view ports: $file is missing"
        }
    }
}

proc read_cell_libraries {} {
    lassign [dict get {ss {SS slow} ff {FF fast}} $::corner] process role
    uplevel #0 source flow/platform.tcl
    suppress_msg 1212
    foreach lib [concat [cell_libs $process] $::macro_libs] {
        read_liberty $lib
    }
    foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $process SIGNOFF_ROLE $role] {
        set ::$name $value
        set ::env($name) $value
    }
}

if {$session eq "flat"} {
    # the top and its partitions flat, in flat timing's own session
    set ::env(MODE) func
    source flow/checks/flat_timing.tcl
    lassign [dict get {ss {max setup} ff {min hold}} $corner] view_side view_check

    # Port budgets count from the reference register's clock arrival, late
    # for max delays and early for min ones, at inputs and outputs alike. The
    # view session replaces the reference pin by these figures.
    set lines {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        set pin $::clock_arrival::chosen($key)
        lappend lines [list reference $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    set lines [concat $lines [top_port_lines] [partition_pin_lines $partitions 1]]
    write_lines $view_stem.flat.txt $lines
    report_checks -path_delay $view_side -from [all_inputs] -format full_clock_expanded -digits 1
    report_checks -path_delay $view_side -to [all_outputs] -format full_clock_expanded -digits 1
} elseif {$session eq "part"} {
    # the top as sign-off times it, each partition through its view
    lassign [dict get {ss {max setup} ff {min hold}} $corner] view_side view_check
    read_cell_libraries
    foreach name {PART_VIEW TOP_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "view ports: $name is not set"
        }
    }
    require_files [list $::env(PART_VIEW) $::env(TOP_SPEF) $top_netlist constraints/hpcd.sdc]
    read_liberty $::env(PART_VIEW)
    read_verilog $top_netlist
    link_design hpcd
    set partitions {}
    foreach cell [get_cells -filter "ref_name == hpcd_part" *] {
        lappend partitions [get_full_name $cell]
    }
    if {[llength $partitions] != 4} {
        error "view ports: expected four hpcd_part instances in $top_netlist, found [llength $partitions]"
    }
    read_spef $::env(TOP_SPEF)

    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    source constraints/hpcd.sdc
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    write_lines $view_stem.part.txt [partition_pin_lines [lsort $partitions] 0]
} else {
    # The top's view as one cell in a wrapper with the top's own ports. Port
    # delays are taken from the SDC and moved from the reference register to
    # the flat session's clock arrival there, since the wrapper has no
    # register.
    lassign [dict get {ss {max setup} ff {min hold}} $corner] view_side view_check
    read_cell_libraries
    foreach name {TOP_VIEW} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "view ports: $name is not set"
        }
    }
    require_files [list $::env(TOP_VIEW) $top_netlist constraints/hpcd.sdc $view_stem.flat.txt $view_stem.part.txt]
    set flat_lines [read_lines $view_stem.flat.txt]
    set part_lines [read_lines $view_stem.part.txt]
    read_liberty $::env(TOP_VIEW)

    set declarations {}
    set port_names {}
    set stream [open $top_netlist]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output)\s[^;]*;} $line declaration]} {
            lappend declarations [string trim $declaration]
            lappend port_names [lindex [string trim $declaration " ;"] end]
        }
    }
    close $stream
    if {![llength $port_names]} {
        error "view ports: no port declarations in $top_netlist"
    }
    set connections {}
    foreach port $port_names {
        lappend connections ".$port\($port\)"
    }
    set wrapper $view_stem.wrapper.v
    set stream [open $wrapper w]
    puts $stream "module hpcd_ports ([join $port_names {, }]);"
    puts $stream [join $declarations "\n"]
    puts $stream "hpcd u_hpcd ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design hpcd_ports

    set references {}
    foreach line $flat_lines {
        if {[lindex $line 0] eq "reference"} {
            dict set references [lindex $line 1] [lrange $line 2 3]
        }
    }
    set delays {}
    set budgeted {}
    foreach command {set_input_delay set_output_delay} {
        rename $command sdc_$command
        proc $command {args} "lappend ::delays [list $command] \$args"
    }
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    source constraints/hpcd.sdc
    foreach command {set_input_delay set_output_delay} {
        rename $command {}
        rename sdc_$command $command
    }
    foreach {command arguments} $delays {
        set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
        if {![dict exists $references $clock]} {
            error "view ports: the flat session gives no reference arrival for $clock"
        }
        lassign [dict get $references $clock] late early
        set words {}
        set value ""
        for {set i 0} {$i < [llength $arguments] - 1} {incr i} {
            set word [lindex $arguments $i]
            if {$word in {-clock -reference_pin}} {
                incr i
                continue
            }
            if {$value eq "" && [string is double -strict $word]} {
                set value $word
                continue
            }
            lappend words $word
        }
        set reference [expr {"-min" in $words ? $early : $late}]
        if {$command eq "set_input_delay"} {
            set value [expr {$value + $reference}]
        } else {
            set value [expr {$value - $reference}]
        }
        $command -clock $clock {*}$words $value [lindex $arguments end]
        foreach port [lindex $arguments end] {
            lappend budgeted [get_full_name $port]
        }
    }
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    report_checks -path_delay $view_side -from [all_inputs] -format full_clock_expanded -digits 1
    report_checks -path_delay $view_side -to [all_outputs] -format full_clock_expanded -digits 1
    # asynchronous inputs carry no budget and are left out
    set top_lines [top_port_lines $budgeted]
    write_lines $view_stem.top.txt $top_lines
    set view_lines [concat $top_lines $part_lines]

    # comparison
    # A view that is optimistic by more than the bar, or misses a path, fails.
    # Pessimism is reported only: the views serve scan shift as well, so they
    # keep the scan paths that func mode switches off.
    set bar [expr {[info exists ::env(VIEW_ERROR_BAR)] ? $::env(VIEW_ERROR_BAR) : 5.0}]
    set flat {}
    foreach line $flat_lines {
        if {[lindex $line 0] ne "reference"} {
            dict set flat [lrange $line 0 2] [lindex $line 3]
        }
    }
    set failed 0
    set report [list "view against flat $view_check slack at $corner in ps, error is view minus flat, bar $bar ps"]
    foreach level {hpcd hpcd_part} {
        foreach direction {in out} {
            set rows {}
            set missing {}
            set extra {}
            foreach line $view_lines {
                lassign $line line_level line_direction name view
                if {$line_level ne $level || $line_direction ne $direction} continue
                set key [list $level $direction $name]
                if {![dict exists $flat $key]} {
                    error "view ports: the flat session has no slack for $level $direction $name"
                }
                set flat_slack [dict get $flat $key]
                if {$view eq "" && $flat_slack eq ""} continue
                if {$view eq ""} {
                    lappend missing $name
                } elseif {$flat_slack eq ""} {
                    lappend extra $name
                } else {
                    lappend rows [list $name $view $flat_slack [expr {$view - $flat_slack}]]
                }
            }
            if {![llength $rows]} {
                error "view ports: no timed $level $direction path at $corner"
            }
            set rows [lsort -real -index 3 $rows]
            lassign [lindex $rows end] worst_name worst_view worst_flat worst
            lassign [lindex $rows 0] low_name low_view low_flat low
            set verdict pass
            if {$worst > $bar || [llength $missing]} {
                set verdict FAIL
                set failed 1
            }
            lappend report "" [format "%s %s %s: %d paths, %s" $level $direction $view_check [llength $rows] $verdict]
            lappend report [format "  most optimistic %+.1f at %s, most pessimistic %+.1f at %s" $worst $worst_name $low $low_name]
            lappend report [format "  %-28s %9s %9s %9s" path view flat error]
            foreach row [lrange [lsort -real -index 2 $rows] 0 9] {
                lassign $row name view flat_slack error
                lappend report [format "  %-28s %9.1f %9.1f %+9.1f" $name $view $flat_slack $error]
            }
            if {[llength $missing]} {
                lappend report "  timed flat but not through the view: [join $missing {, }]"
            }
            if {[llength $extra]} {
                lappend report "  timed through the view but not flat: [llength $extra] pins"
            }
        }
    }
    write_lines $view_stem.rpt $report
    puts [join $report "\n"]
    if {$failed} {
        error "view ports: a view at $corner is optimistic by more than $bar ps or misses a path"
    }
}
