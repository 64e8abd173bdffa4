# slews of the check tables, clock slews and loads of the delay tables
set view_data_slews {5 20 40 80 160 320}
set view_clock_slews {5 20 40 80}
set view_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

proc view_format {values} {
    return [join [lmap value $values {format %.4f $value}] ", "]
}

# pin -> {related pin, timing type} of every arc in the written view
proc view_arcs {lines} {
    set arcs {}
    set pin ""
    set related ""
    foreach line $lines {
        if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
            continue
        }
        if {[regexp {^      timing\(\) \{$} $line]} {
            set related ""
        } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
            dict lappend arcs $pin [list $related $type]
        }
    }
    return $arcs
}

proc view_slack {pin side rf} {
    set value [get_property $pin slack_${side}_$rf]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

proc view_clock_of {port_name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port_name} {
                return $clock
            }
        }
    }
    error "view tables: no clock is defined on $port_name"
}

proc view_net_capacitance {port} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set net [$net getName]
    tee -variable text -quiet [list report_net -digits 4 $net]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "view tables: no capacitance for [get_full_name $port]"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# Input pins get the capacitance of their whole net, with the wire behind
# the pin from the extracted parasitics. Setup and hold get tables over the
# data and clock slews, with the level's own derates, since the level above
# derates cell delays but never the checks of this view. The clock-to-output
# arcs get tables over clock slew and load, taken at the port after the
# level's own wire and left underated, since the level above derates them.
# Liberty gives an output one arc for early and late paths alike, so the
# caller names the side that the view's corner is signed off for.
proc view_characterize {arcs launch_side} {
    set data {}
    set checked {}
    set launched {}
    dict for {pin pin_arcs} $arcs {
        foreach arc $pin_arcs {
            lassign $arc related type
            if {$type in {setup_rising hold_rising}} {
                dict set checked $pin $related 1
            } elseif {$type eq "rising_edge"} {
                dict set launched $pin $related 1
            }
        }
    }

    # ports whose worst paths are single-cycle checks against one clock
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set inputs {}
    dict for {pin clocks} $checked {
        if {[dict size $clocks] != 1 || $pin in $clock_ports} {
            puts "view tables: $pin keeps its scalar checks, since it is checked against [dict keys $clocks]"
            continue
        }
        set clock_port [lindex [dict keys $clocks] 0]
        set clock [view_clock_of $clock_port]
        set port [get_ports $pin]
        set_input_delay 0 -clock $clock $port
        dict set inputs $pin [list $clock_port $clock]
    }
    set_input_transition [lindex $::view_data_slews 2] [get_ports [dict keys $inputs]]
    set_input_transition [lindex $::view_clock_slews 1] [get_ports $clock_ports]
    foreach pin [dict keys $inputs] {
        set clock [lindex [dict get $inputs $pin] 1]
        foreach side {max min} {
            set ends [find_timing_paths -from [get_ports $pin] -path_delay $side]
            set plain [expr {[llength $ends] == 1}]
            foreach end $ends {
                if {[$end is_path_delay] || ![$end is_check] || [get_name [get_property $end endpoint_clock]] ne [get_name $clock]} {
                    set plain 0
                }
            }
            if {!$plain} {
                puts "view tables: $pin keeps its scalar checks, since its worst $side path is no single-cycle check"
                unset_input_delay -clock $clock [get_ports $pin]
                dict unset inputs $pin
                break
            }
        }
    }
    if {![dict size $inputs]} {
        error "view tables: no input is checked against a clock"
    }

    foreach port [all_inputs] {
        dict set data cap,[get_full_name $port] [view_net_capacitance $port]
    }
    set data_ports [get_ports [dict keys $inputs]]
    foreach clock_slew $::view_clock_slews {
        set_input_transition $clock_slew [get_ports $clock_ports]
        foreach data_slew $::view_data_slews {
            set_input_transition $data_slew $data_ports
            dict for {pin entry} $inputs {
                lassign $entry clock_port clock
                set period [get_property $clock period]
                set port [get_ports $pin]
                foreach rf {rise fall} {
                    set setup [view_slack $port max $rf]
                    set hold [view_slack $port min $rf]
                    if {$setup ne ""} {
                        dict lappend data setup,$pin,$rf,$data_slew [expr {$period - $setup}]
                    }
                    if {$hold ne ""} {
                        dict lappend data hold,$pin,$rf,$data_slew [expr {-$hold}]
                    }
                }
            }
        }
    }
    dict for {pin entry} $inputs {
        unset_input_delay -clock [lindex $entry 1] [get_ports $pin]
    }

    unset_timing_derate
    set outputs {}
    dict for {pin clocks} $launched {
        if {[dict size $clocks] != 1} {
            puts "view tables: $pin keeps its scalar delays, since it is launched by [dict keys $clocks]"
            continue
        }
        dict set outputs $pin [lindex [dict keys $clocks] 0]
    }
    foreach clock_slew $::view_clock_slews {
        set_input_transition $clock_slew [get_ports $clock_ports]
        foreach load $::view_loads {
            set_load $load [get_ports [dict keys $outputs]]
            foreach pin [dict keys $outputs] {
                # a slack query brings the arrivals up to date first
                get_property [get_ports $pin] slack_max
                set port [sta::get_port_pin [get_ports $pin]]
                foreach rf {rise fall} {
                    set arrival [get_property $port arrival_${launch_side}_$rf]
                    set slew [get_property $port slew_${launch_side}_$rf]
                    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
                        error "view tables: no $rf arrival at $pin"
                    }
                    dict lappend data delay,$pin,$rf,$clock_slew $arrival
                    dict lappend data slew,$pin,$rf,$clock_slew $slew
                }
            }
        }
    }
    dict set data inputs $inputs
    dict set data outputs $outputs
    return $data
}

proc view_table {group template rows} {
    set lines [list "        $group\($template\) \{"]
    if {$template eq "boundary_check"} {
        lappend lines "          index_1(\"[view_format $::view_data_slews]\");"
        lappend lines "          index_2(\"[view_format $::view_clock_slews]\");"
    } else {
        lappend lines "          index_1(\"[view_format $::view_clock_slews]\");"
        lappend lines "          index_2(\"[view_format $::view_loads]\");"
    }
    set quoted [lmap row $rows {format {"%s"} [view_format $row]}]
    lappend lines "          values([join $quoted ", \\\n                 "]);"
    lappend lines "        \}"
    return $lines
}

proc view_check_group {data pin clock_port check} {
    set lines {}
    foreach rf {rise fall} {
        set rows {}
        foreach data_slew $::view_data_slews {
            set key $check,$pin,$rf,$data_slew
            if {![dict exists $data $key]} {
                set rows {}
                break
            }
            lappend rows [dict get $data $key]
        }
        if {[llength $rows]} {
            set lines [concat $lines [view_table ${rf}_constraint boundary_check $rows]]
        }
    }
    if {![llength $lines]} {
        return {}
    }
    return [concat [list "      timing() \{" "        related_pin : \"$clock_port\";" "        timing_type : ${check}_rising;"] \
        $lines [list "      \}"]]
}

proc view_delay_group {data pin clock_port} {
    set lines [list "      timing() \{" "        related_pin : \"$clock_port\";" "        timing_type : rising_edge;"]
    foreach rf {rise fall} {
        foreach {kind group} [list delay cell_$rf slew ${rf}_transition] {
            set rows {}
            foreach clock_slew $::view_clock_slews {
                lappend rows [dict get $data $kind,$pin,$rf,$clock_slew]
            }
            set lines [concat $lines [view_table $group boundary_delay $rows]]
        }
    }
    lappend lines "      \}"
    return $lines
}

# rewrite the view in place with the tables
proc view_rewrite {file lines data} {
    set inputs [dict get $data inputs]
    set outputs [dict get $data outputs]
    set result {}
    set block {}
    set pin ""
    foreach line $lines {
        if {$pin eq ""} {
            if {[regexp {^  cell \(} $line]} {
                lappend result "  lu_table_template(boundary_check) \{" \
                    "    variable_1 : constrained_pin_transition;" \
                    "    variable_2 : related_pin_transition;" \
                    "    index_1(\"[view_format $::view_data_slews]\");" \
                    "    index_2(\"[view_format $::view_clock_slews]\");" \
                    "  \}" \
                    "  lu_table_template(boundary_delay) \{" \
                    "    variable_1 : input_net_transition;" \
                    "    variable_2 : total_output_net_capacitance;" \
                    "    index_1(\"[view_format $::view_clock_slews]\");" \
                    "    index_2(\"[view_format $::view_loads]\");" \
                    "  \}"
            }
            if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
                set block [list $line]
                continue
            }
            lappend result $line
            continue
        }
        if {$line ne "    \}"} {
            lappend block $line
            continue
        }

        # one pin's block, without the arcs that are replaced
        set kept {}
        set group {}
        set related ""
        foreach block_line [lrange $block 1 end] {
            if {[regexp {^      timing\(\) \{$} $block_line]} {
                set group [list $block_line]
                continue
            }
            if {[llength $group]} {
                lappend group $block_line
                if {$block_line eq "      \}"} {
                    set text [join $group "\n"]
                    regexp {related_pin : "([^"]+)";} $text -> related
                    regexp {timing_type : (\w+);} $text -> type
                    set replaced [expr {([dict exists $inputs $pin] && $type in {setup_rising hold_rising})
                        || ([dict exists $outputs $pin] && $type eq "rising_edge")}]
                    if {!$replaced} {
                        set kept [concat $kept $group]
                    }
                    set group {}
                }
                continue
            }
            if {[dict exists $data cap,$pin] && [regexp {^      capacitance : } $block_line]} {
                set block_line [format "      capacitance : %.4f;" [dict get $data cap,$pin]]
            }
            lappend kept $block_line
        }
        lappend result [lindex $block 0]
        set result [concat $result $kept]
        if {[dict exists $inputs $pin]} {
            set clock_port [lindex [dict get $inputs $pin] 0]
            foreach check {setup hold} {
                set result [concat $result [view_check_group $data $pin $clock_port $check]]
            }
        }
        if {[dict exists $outputs $pin]} {
            set result [concat $result [view_delay_group $data $pin [dict get $outputs $pin]]]
        }
        lappend result $line
        set pin ""
    }
    set stream [open $file.partial w]
    puts $stream [join $result "\n"]
    close $stream
    file rename -force $file.partial $file
}

proc write_boundary_tables {file launch_side} {
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    if {[llength $lines] && [lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }
    set data [view_characterize [view_arcs $lines] $launch_side]
    view_rewrite $file $lines $data
    puts "view tables: [dict size [dict get $data inputs]] inputs and [dict size [dict get $data outputs]] outputs of $file have boundary tables"
}
