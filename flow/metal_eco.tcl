source flow/common.tcl

set eco_dir $::env(ECO_DIR)
set changes_file $::env(ECO_CHANGES)
file mkdir $eco_dir
set start [clock seconds]

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set changed_nets {}
set used_spares {}

proc note_changed {net} {
    global changed_nets
    if {[$net getName] ni $changed_nets} {
        lappend changed_nets [$net getName]
    }
}

# names as the database keeps them, with the brackets escaped, or as typed in Tcl
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "metal_eco: no net $name"
    }
    return $net
}

proc find_pin {path} {
    set split [string last / $path]
    set inst [find_inst [string range $path 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $path"
    }
    return $iterm
}

# the net on a pin, for a change list that names a net by a register's pin
proc pin_net {path} {
    set net [[find_pin $path] getNet]
    if {$net eq "NULL"} {
        error "metal_eco: $path has no net"
    }
    return [$net getName]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_terms {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend terms $iterm
        }
    }
    return $terms
}

# Free: every input tied low by its own group's tie cell, a flop's clock
# aside, and every output open. The tie net is found by its driver, not by
# its name.
proc spare_is_free {inst} {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        return 0
    }
    foreach iterm [signal_terms $inst input] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]] ||
            ![string match spare_${group}_* [$driver getName]]} {
            return 0
        }
    }
    foreach iterm [signal_terms $inst output] {
        if {[$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc insert_gate {cell net_name args} {
    global used_spares dbu
    set options [dict create -pin A -loads {} -net {}]
    foreach {key value} $args {
        if {![dict exists $options $key]} {
            error "insert_gate: unknown option $key"
        }
        dict set options $key $value
    }
    set new_name [dict get $options -net]
    if {$new_name eq "" || ![llength [dict get $options -loads]]} {
        error "insert_gate $cell $net_name: -net and -loads are required"
    }
    if {[[ord::get_db_block] findNet $new_name] ne "NULL"} {
        error "insert_gate: net $new_name exists already"
    }
    set net [find_net $net_name]

    set loads {}
    set sum_x 0
    set sum_y 0
    foreach path [dict get $options -loads] {
        set iterm [find_pin $path]
        if {[$iterm getNet] ne $net || ![$iterm isInputSignal]} {
            error "insert_gate: $path is not an input on $net_name"
        }
        lappend loads $iterm
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set load_x [expr {$sum_x / [llength $loads]}]
    set load_y [expr {$sum_y / [llength $loads]}]

    # nearest free spare of the cell
    set spare {}
    set best 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ne $cell && ![string match ${cell}_ASAP7_75t_* $master]} continue
        if {![spare_is_free $inst]} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
        if {$distance < $best} {
            set best $distance
            set spare $inst
        }
    }
    if {$spare eq ""} {
        error "insert_gate: no free spare $cell"
    }

    set input [$spare findITerm [dict get $options -pin]]
    if {$input eq "NULL" || ![$input isInputSignal]} {
        error "insert_gate: [$spare getName] has no input [dict get $options -pin]"
    }
    set outputs [signal_terms $spare output]
    if {[llength $outputs] != 1} {
        error "insert_gate: [$spare getName] has [llength $outputs] outputs"
    }
    $spare setDoNotTouch 0
    set tie [$input getNet]
    note_changed $tie
    $input disconnect
    $input connect $net
    note_changed $net

    set new_net [odb::dbNet_create [ord::get_db_block] $new_name]
    [lindex $outputs 0] connect $new_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
    }
    note_changed $new_net

    lassign [$spare getLocation] x y
    lappend used_spares [format "%s %s (%.3f, %.3f) %.1f um from the loads: %s from %s, %s drives %s" \
        [$spare getName] [[$spare getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {$best / $dbu}] [[$input getMTerm] getName] [$net getName] \
        [[[lindex $outputs 0] getMTerm] getName] $new_name]
}

proc connect_pin {spare_name pin net_name} {
    global used_spares
    set spare [find_inst $spare_name]
    if {![string match spare_* [$spare getName]] || [spare_is_free $spare]} {
        error "connect_pin: $spare_name is not a spare that this change list has taken"
    }
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "connect_pin: $spare_name has no input $pin"
    }
    set net [find_net $net_name]
    if {[$iterm getNet] ne "NULL"} {
        note_changed [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    note_changed $net
    lappend used_spares "[$spare getName] $pin to [$net getName]"
}

proc set_revision {value} {
    global used_spares
    if {$value < 0 || $value > 255} {
        error "set_revision: $value is not an 8-bit value"
    }
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *metal_revision*bit_tie* [$inst getName]] || ![string match TIELO* [[$inst getMaster] getName]]} continue
        if {![regexp {bit_tie\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
            error "set_revision: no bit number in [$inst getName]"
        }
        incr found
        set high [[ord::get_db_block] findInst revision_high_$bit]
        if {$high eq "NULL"} {
            error "set_revision: no tie high beside bit $bit"
        }
        set low_term [$inst findITerm L]
        set high_term [$high findITerm H]
        if {[$low_term getNet] ne "NULL" && [$high_term getNet] ne "NULL"} {
            error "set_revision: bit $bit is driven by both tie cells"
        }
        set net [expr {[$low_term getNet] ne "NULL" ? [$low_term getNet] : [$high_term getNet]}]
        set from [expr {[$low_term getNet] ne "NULL" ? $low_term : $high_term}]
        set to [expr {($value >> $bit) & 1 ? $high_term : $low_term}]
        if {$from eq $to} continue
        [$from getInst] setDoNotTouch 0
        [$to getInst] setDoNotTouch 0
        $from disconnect
        $to connect $net
        note_changed $net
        lappend used_spares "[[$to getInst] getName] [[[$to getInst] getMaster] getName] drives revision bit $bit ([$net getName])"
    }
    if {$found != 8} {
        error "set_revision: $found revision bits found, 8 expected"
    }
}

source $changes_file

# the changed nets lose their wires and are routed again
foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "metal_eco: $name is a supply or special net"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $eco_dir/patched.def

set stream [open $eco_dir/changed_nets.txt w]
puts $stream [join $changed_nets "\n"]
close $stream
set stream [open $eco_dir/used_spares.txt w]
puts $stream [join $used_spares "\n"]
close $stream

set report [open $eco_dir/metal_eco.rpt w]
puts $report "metal ECO of $design from $build_dir/6_final.odb\n"
puts $report "change list $changes_file:"
set stream [open $changes_file]
puts $report [string trimright [read $stream]]
close $stream
puts $report "\nspares used ([llength $used_spares]):"
puts $report [join $used_spares "\n"]
puts $report "\nnets to route ([llength $changed_nets]):"
foreach name $changed_nets {
    set net [$block findNet $name]
    puts $report "$name: [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] pins"
}
puts $report "\nchange applied in [expr {[clock seconds] - $start}] s"
close $report
puts "metal_eco: [llength $used_spares] spares used, [llength $changed_nets] nets to route"
