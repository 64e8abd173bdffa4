set design hpcd_part
set sdc_file constraints/hpcd_part.sdc
set asynchronous_inputs {}

# synthesis
set blackboxes {}
set synth_delay_target_ps 941

# floorplan
set utilization 0.52
set macro_halo 2.16
set level_lefs {}
set level_libs {ss {} ff {}}

# placement and routing
set place_density 0.60
set max_signal_layer M6
