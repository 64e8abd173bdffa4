source flow/common.tcl

set ::clock_tree_built 1
load_stage 5_4_hold
set_propagated_clock [all_clocks]

# fill
# Every threshold voltage needs its own fill, since a gap takes the implant
# of the cells beside it.
set fill_cells {}
foreach tag $threshold_tags {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$tag
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_macros
check_supplies

set antennas [check_antennas -report_file $build_dir/6_final_antenna.rpt]
if {$antennas > 0} {
    error "finish: $antennas nets break the antenna rules"
}

# database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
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
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# parasitics
# The platform ships one set of extraction rules, so both corners read the
# same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_final.spef
}

# reports
report_placement_timing $build_dir/6_final_timing.rpt
foreach corner {ss ff} {
    puts [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
tee -file $build_dir/6_final_clock.rpt -quiet {report_clock_skew -setup -digits 1}
tee -file $build_dir/6_final_clock.rpt -append -quiet {report_clock_skew -hold -digits 1}
tee -file $build_dir/6_final_clock.rpt -append -quiet {report_clock_latency -include_internal_latency -digits 1}

# mean clock arrival at the registers at SS, which the level above aims at
set arrivals {}
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell] && $cell ni $macro_names} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set stream [open $build_dir/6_final_clock.rpt a]
puts $stream [format "mean register clock latency %.1f ps" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $stream
puts [exec cat $build_dir/6_final_clock.rpt]

# slowest clock edge at any pin of the tree
set clock_slew 0.0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            set pin [get_pins [string map {\\ ""} [[$term getInst] getName]]/[[$term getMTerm] getName]]
            set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
        }
    }
}
puts [format "finish: clock pin slew at most %.1f ps" $clock_slew]
report_design_area

# GDS
# Neither fakeram_256x64 nor fakeregfile_64x64 has a layout in the platform,
# so both stay empty cells in the stream.
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs $level_lefs]
set gds_files [expr {[info exists level_gds] ? $level_gds : {}}]
foreach tag $threshold_tags {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/gds.py --design $design --def $build_dir/6_final.def \
    --tech $platform_dir/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$gds_files \
    --allow-empty {fake(ram|regfile)_.*} --output $build_dir/6_final.gds 2>@1]
