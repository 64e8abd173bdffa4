set design hpcd
set sdc_file constraints/hpcd.sdc
set asynchronous_inputs {rst_n ring_rst_n}

# synthesis
# The partition is a black box here. The top maps to LVT and RVT only, since
# with SLVT as well a third of its cells came out SLVT, over the 32% cap.
set blackboxes {hpcd_part}
set synth_delay_target_ps 941
set synth_threshold_tags {L R}

# floorplan
set macro_halo 2.16
set level_lefs [list $::env(BUILD_DIR)/hpcd_part/views/hpcd_part.lef]
set level_libs [list \
    ss $::env(BUILD_DIR)/hpcd_part/views/hpcd_part_slow.lib \
    ff $::env(BUILD_DIR)/hpcd_part/views/hpcd_part_fast.lib]
set level_gds [list $::env(BUILD_DIR)/hpcd_part/6_final.gds]
set level_clock_reports [list hpcd_part $::env(BUILD_DIR)/hpcd_part/views/hpcd_part_slow_latency.rpt]
set level_latency_reports [list \
    ss $::env(BUILD_DIR)/hpcd_part/views/hpcd_part_slow_latency.rpt \
    ff $::env(BUILD_DIR)/hpcd_part/views/hpcd_part_fast_latency.rpt]

# placement and routing
# Repair can put a buffer of a net from the north-east into the notch, 28 um
# from the nearest free site of the east arm, beyond the 27 um that
# legalization moves a cell by default.
set place_density 0.60
set place_max_displacement {60 60}
set max_signal_layer M7
