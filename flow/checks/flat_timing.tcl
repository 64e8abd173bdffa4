foreach name {MODE CORNER CHECK_DIR PLATFORM_DIR TOP_NETLIST PART_NETLIST FLAT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set check_dir $::env(CHECK_DIR)
set top_netlist $::env(TOP_NETLIST)
set part_netlist $::env(PART_NETLIST)
set flat_spef $::env(FLAT_SPEF)
set sdc_file constraints/hpcd.sdc

if {$mode ni {func shift}} {
    error "flat timing: unknown mode $mode"
}
if {![dict exists {ss {SS slow} ff {FF fast}} $corner]} {
    error "flat timing: unknown corner $corner"
}
lassign [dict get {ss {SS slow} ff {FF fast}} $corner] process role
foreach file [list $top_netlist $part_netlist $flat_spef $sdc_file] {
    if {![file exists $file]} {
        error "flat timing: $file is missing"
    }
}
file mkdir $check_dir
set stem $check_dir/flat_${mode}_$corner
file delete $stem.txt

# libraries
source flow/platform.tcl
# the kit's timing groups from output ports (STA-1212) are harmless
suppress_msg 1212
foreach lib [concat [cell_libs $process] $macro_libs] {
    read_liberty $lib
}

# Taps, fill and decap have no Liberty and link as empty boxes. Any other
# cell without a timing view fails the run.
proc masters_of {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set found {}
    foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $text] {
        dict set found $master 1
    }
    return [dict keys $found]
}

set unknown {}
foreach master [lsort -unique [concat [masters_of $part_netlist] [masters_of $top_netlist]]] {
    if {$master in {module hpcd_part} || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[get_lib_cells -quiet */$master] eq ""} {
        lappend unknown $master
    }
}
if {[llength $unknown]} {
    error "flat timing: no Liberty for [join $unknown {, }]"
}

# netlists, the partition as a module
suppress_msg 198 199
read_verilog $part_netlist
read_verilog $top_netlist
link_design hpcd
unsuppress_msg 198 199

set partitions {}
foreach cell [get_cells -filter "ref_name == hpcd_part" *] {
    lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
    error "flat timing: expected four hpcd_part instances in $top_netlist, found [llength $partitions]"
}
foreach inst $partitions {
    if {[llength [get_cells -quiet $inst/*]] == 0} {
        error "flat timing: $inst holds no cells, so the partition netlist was not linked"
    }
}

# parasitics, the partition's joined into the top's at every instance
read_spef $flat_spef

# A driver with no wire, or with a load its wire does not reach, is timed
# without that part of the net, so the run fails on either. The outputs of
# spare cells and of the revision's tie highs are open and have no wire, so
# a driver of one of them is left out where nothing else is on its net.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat timing: cannot read the parasitic annotation report of $flat_spef"
}
set open_spares 0
set missing {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
        set section unannotated
        continue
    }
    if {[regexp {Found \d+ partially unannotated drivers} $line]} {
        set section partial
        continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    set leaf [lindex [split [get_name [get_cells -of_objects $pin]] /] end]
    set net [get_nets -quiet -of_objects $pin]
    set pins [expr {$net eq "" ? 1 : [llength [get_pins -quiet -of_objects $net]]}]
    if {[regexp {^(spare_\d+_|revision_high_)} $leaf] && $pins <= 1} {
        incr open_spares
    } else {
        lappend missing $name
    }
}
puts "flat timing: $unannotated unannotated drivers, $open_spares of them open spare and revision outputs, $partial partially unannotated"
if {[llength $missing] || $partial != 0} {
    error "flat timing: $flat_spef leaves [llength $missing] drivers unannotated, such as [lrange $missing 0 4], and $partial partially unannotated"
}

# constraints as sign-off reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $process SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}

proc inside_partition {name} {
    foreach inst $::partitions {
        if {[string first $inst/ $name] == 0} {
            return 1
        }
    }
    return 0
}

# The top is signed off with each partition as a macro, so its port budgets
# count from the mean clock arrival at its own registers. The partitions'
# registers are hidden from the helper's register list while the SDC is read,
# to keep that reference, and the chosen pins are checked afterwards.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set own {}
    foreach object [all_registers_flat {*}$args] {
        if {![::inside_partition [get_full_name $object]]} {
            lappend own $object
        }
    }
    return $own
}
source $sdc_file
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    if {[inside_partition $pin]} {
        error "flat timing: the port budgets of $clock count from $pin, inside a partition"
    }
}

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# The top's SDC derates only its own macros. The partitions' register files
# also have only a typical view, so they get the same 10%.
set register_files [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $register_files]} {
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late 1.10 -cell_delay $register_files
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stem.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $stem.rpt

set figures {}
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e20} {
        error "flat timing: no $check slack was found in $mode at $corner"
    }
    lappend figures [format "%s_wns_ps %.1f %s_tns_ps %.1f" $check $worst $check $total]
}
# mean clock of the top's own registers and of each partition's, which the
# top's tree balances
set groups {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set name [get_full_name $pin]
    set group top
    foreach inst $partitions {
        if {[string first $inst/ $name] == 0} {
            set group $inst
        }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        dict lappend groups $group $arrival
    }
}
set means {}
foreach group [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    lappend means [format "%s %.1f" $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
if {[llength $means]} {
    puts "flat timing $mode $corner: mean clk register clock arrival in ps, [join $means {, }]"
}

foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "flat timing $mode $corner: port budgets of $clock count from $pin"
}
set result [open $stem.txt w]
puts $result "$mode $corner [join $figures { }]"
close $result
puts "flat timing $mode $corner: [join $figures {, }]"
