set design hpcd_part
set sdc_file constraints/hpcd_part.sdc
set blackboxes {}
set synth_delay_target_ps 941

set max_signal_layer M6
set utilization 0.52

set level_lefs {}
set level_libs {ss {} ff {}}

set macro_halo 2.16
set place_density 0.60
set asynchronous_inputs {}
