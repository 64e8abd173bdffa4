set design hpcd
set sdc_file constraints/hpcd.sdc
set blackboxes {hpcd_part}
set synth_delay_target_ps 941
set synth_threshold_tags {L R}

set max_signal_layer M7

set level_lefs [list $::env(BUILD_DIR)/hpcd_part/hpcd_part.lef]
set level_libs [list ss $::env(BUILD_DIR)/hpcd_part/hpcd_part_ss.lib ff $::env(BUILD_DIR)/hpcd_part/hpcd_part_ff.lib]
set asynchronous_inputs {rst_n ring_rst_n}
set macro_halo 2.16
set place_density 0.60
