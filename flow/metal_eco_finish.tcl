source flow/common.tcl
source flow/wire_shapes.tcl

set eco_dir $::env(ECO_DIR)
set start [clock seconds]

read_lefs
read_def $eco_dir/spliced.def
set block [ord::get_db_block]

set reference [odb::dbDatabase_create]
odb::read_db $reference $build_dir/6_final.odb
set reference_block [[$reference getChip] getBlock]

set stream [open $eco_dir/changed_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream
set used {}
set stream [open $eco_dir/used_spares.txt]
foreach line [split [string trim [read $stream]] "\n"] {
    lappend used [lindex $line 0]
}
close $stream

# DEF carries neither dont_touch nor LOCKED, so both come from the start
# database. A spare that the change took is logic now and stays free of it.
set faults {}
set instances 0
foreach old [$reference_block getInsts] {
    set name [$old getName]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "instance $name is missing"
        continue
    }
    if {[[$inst getMaster] getName] ne [[$old getMaster] getName] || [$inst getLocation] ne [$old getLocation] ||
        [$inst getOrient] ne [$old getOrient]} {
        lappend faults "instance $name changed its master, place or orientation"
    }
    $inst setPlacementStatus [$old getPlacementStatus]
    $inst setDoNotTouch [expr {$name in $used ? 0 : [$old isDoNotTouch]}]
    incr instances
}
if {[llength [$block getInsts]] != $instances} {
    lappend faults "[expr {[llength [$block getInsts]] - $instances}] instances added"
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# wires of every other net, shape for shape, and its pins
set held 0
set special 0
foreach old [$reference_block getNets] {
    set name [$old getName]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "net $name is missing"
        continue
    }
    $net setDoNotTouch [$old isDoNotTouch]
    if {$name in $changed} continue
    if {[$old isSpecial]} {
        if {[special_shapes $net] ne [special_shapes $old]} {
            lappend faults "special net $name changed its wires"
        }
        incr special
        continue
    }
    if {[wire_shapes $net] ne [wire_shapes $old]} {
        lappend faults "net $name changed its wires"
    }
    if {[net_pins $net] ne [net_pins $old]} {
        lappend faults "net $name changed its pins"
    }
    incr held
}

# every changed net with two pins or more has wires
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend faults "changed net $name has no wires"
    }
}
set compared [clock seconds]

set report [open $eco_dir/metal_eco.rpt a]
puts $report "\nwire compare against $build_dir/6_final.odb:"
puts $report "$instances instances, $held held nets and $special special nets compared in [expr {$compared - $start}] s"
if {[llength $faults]} {
    puts $report "[llength $faults] differences:"
    puts $report [join [lrange $faults 0 49] "\n"]
} else {
    puts $report "no difference"
}
close $report
if {[llength $faults]} {
    error "metal_eco_finish: [llength $faults] differences from the start database, such as [lindex $faults 0]"
}
puts "metal_eco_finish: $held held nets and $instances instances as they were"

# database, DEF and netlist, ahead of extraction, which drops the patches
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $eco_dir/6_final.v

# GDS, as the final stage streams it
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs $level_lefs]
set gds_files [expr {[info exists level_gds] ? $level_gds : {}}]
foreach tag $threshold_tags {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/gds.py --design $design --def $eco_dir/6_final.def \
    --tech $platform_dir/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$gds_files \
    --allow-empty {fake(ram|regfile)_.*} --output $eco_dir/6_final.gds 2>@1]
set streamed [clock seconds]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef

set report [open $eco_dir/metal_eco.rpt a]
puts $report [format "written and streamed in %d s, extracted in %d s" \
    [expr {$streamed - $compared}] [expr {[clock seconds] - $streamed}]]
close $report
