# times in ps, capacitance in fF
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "hpcd_part.sdc: unknown mode $mode"
}

# clk
set period [expr {$mode eq "shift" ? 10000 : 941}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# The flow leaves scan_en free, so that placement and repair also see the
# shift paths. Sign-off holds it in each mode.
if {$mode eq "func"} {
    # functional capture only
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift paths only, clock gates open through their test pin
    set_case_analysis 1 [get_ports scan_en]
}

# boundary
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# ports
# Every partition port is registered at the hub or in a channel stage of the
# top. The top keeps 40% of the cycle to reach an input and 50% from an output.
source /opt/signoff/sdc.tcl
set clock_edge [at_mean_arrival clk]

set inputs [get_ports {rst_n ld_valid ld_sof ld_data[*] cfg_max_passes[*] scan_en scan_in[*]}]
set_input_delay {*}$clock_edge -max [expr {0.4 * $period}] $inputs
set_input_delay {*}$clock_edge -min 0 $inputs

set outputs [get_ports {ul_valid ul_sof ul_data[*] ul_status[*] scan_out[*]}]
set_output_delay {*}$clock_edge -max [expr {0.5 * $period}] $outputs
set_output_delay {*}$clock_edge -min 0 $outputs

if {$mode eq "flow"} {
    # scan_en changes only between shift and capture, and shift times it
    # against the 10 ns clock, so the flow gives its paths the shift budget
    # instead of one functional cycle; sign-off fixes it in both modes
    set_max_delay -from [get_ports scan_en] [expr {0.6 * 10000}]
}
