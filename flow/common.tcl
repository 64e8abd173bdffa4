source flow/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

set build_dir [file join $::env(BUILD_DIR) $design]
set_thread_count $::env(THREADS)

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs $::level_lefs] {
        read_lef $lef
    }
}

# slow and fast corners; the macros have one typical view for both
proc read_libs {} {
    source $::platform_dir/liberty_suppressions.tcl
    # the fast and slow views differ in a few arcs of XOR cells, which is harmless here
    suppress_message STA 1111
    # the typical macro views are read once for each corner
    suppress_message STA 1140
    define_corners ss ff
    foreach {corner process} {ss SS ff FF} {
        foreach lib [concat [cell_libs $process] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
        foreach lib [dict get $::level_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_flow_settings {} {
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# read the SDC and stop on any warning, such as a name that matches nothing
proc read_constraints {} {
    tee -variable messages -quiet [list read_sdc $::sdc_file]
    puts $messages
    if {[regexp -nocase {warning|error} $messages]} {
        error "$::sdc_file: the SDC did not read cleanly"
    }
}

# Unconstrained endpoints, unclocked registers and the like. Inputs without
# an input delay must be the level's asynchronous inputs, which the SDC
# bounds by set_max_delay instead.
proc check_constraints {} {
    tee -variable messages -quiet [list check_setup -verbose -no_clock -unconstrained_endpoints \
        -multiple_clock -loops -generated_clocks -no_output_delay]
    puts $messages
    if {[string trim $messages] ne ""} {
        error "check_setup reports problems"
    }
    tee -variable messages -quiet [list check_setup -verbose -no_input_delay]
    foreach line [lrange [split [string trim $messages] "\n"] 1 end] {
        set port [string trim $line]
        if {$port ni $::asynchronous_inputs} {
            error "input $port has no input delay"
        }
    }
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
    read_libs
    set_flow_settings
    read_constraints
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

proc macro_insts {{master_name *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_name [$master getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# every macro fixed, inside the core, on the manufacturing grid, and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [macro_insts] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# every supply pin of every instance on its net, and each grid connected
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
                error "[$inst getName]/[[$term getMTerm] getName] is not connected"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::build_dir/grid_$net.rpt
    }
}

# setup at the slow corner, hold at the fast one, and the design size
proc report_placement_timing {file} {
    tee -file $file -quiet [list report_checks -corner ss -path_delay max -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1]
    tee -file $file -append -quiet [list report_checks -corner ff -path_delay min -digits 1]
    tee -file $file -append -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
    tee -file $file -append -quiet {report_worst_slack -max -digits 1}
    tee -file $file -append -quiet {report_tns -max -digits 1}
    tee -file $file -append -quiet {report_worst_slack -min -digits 1}
    tee -file $file -append -quiet {report_design_area}
    foreach line [split [exec grep -E "^(worst slack|tns|Design area)" $file] "\n"] {
        puts $line
    }
}

proc check_pins {} {
    foreach term [[ord::get_db_block] getBTerms] {
        if {[[$term getNet] getSigType] in {POWER GROUND}} continue
        if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            error "pin [$term getName] is not placed"
        }
    }
}
