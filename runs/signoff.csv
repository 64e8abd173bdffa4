name,figure,value
hpcd,bench_cycles_per_frame,255
hpcd,bench_sustained_from_ns,1251.5
hpcd,bench_sustained_to_ns,6770.5
hpcd,cell_area_um2,2729.45
hpcd,core_area_um2,174283
hpcd,die_area_um2,176136
hpcd,excepted_endpoints,968
hpcd,exceptions,9
hpcd,hold_slack_ns,0.008383
hpcd,max_delays_ns,10.941
hpcd,period_ns,0.941
hpcd,power_mw,305.879
hpcd,setup_slack_ns,0.01508
hpcd,synth_cells,11304
hpcd,timed_endpoints,14082
hpcd,wire_length_um,382315
hpcd-trial-1,bench_cycles_per_frame,255
hpcd-trial-1,bench_sustained_from_ns,1251.5
hpcd-trial-1,bench_sustained_to_ns,6770.5
hpcd-trial-1,cell_area_um2,2707.89
hpcd-trial-1,core_area_um2,174283
hpcd-trial-1,die_area_um2,176136
hpcd-trial-1,excepted_endpoints,964
hpcd-trial-1,exceptions,9
hpcd-trial-1,hold_slack_ns,0.008273
hpcd-trial-1,max_delays_ns,10.941
hpcd-trial-1,period_ns,0.941
hpcd-trial-1,power_mw,308.047
hpcd-trial-1,setup_slack_ns,0.042464
hpcd-trial-1,synth_cells,11312
hpcd-trial-1,timed_endpoints,14082
hpcd-trial-1,wire_length_um,381896
hpcd_part,bench_cycles_per_frame,255
hpcd_part,bench_sustained_from_ns,1251.5
hpcd_part,bench_sustained_to_ns,6770.5
hpcd_part,cell_area_um2,8638.55
hpcd_part,core_area_um2,23346.7
hpcd_part,die_area_um2,24685.7
hpcd_part,excepted_endpoints,0
hpcd_part,exceptions,2
hpcd_part,hold_slack_ns,0.008432
hpcd_part,period_ns,0.941
hpcd_part,power_mw,66.9521
hpcd_part,setup_slack_ns,0.006128
hpcd_part,synth_cells,64377
hpcd_part,timed_endpoints,30634
hpcd_part,wire_length_um,477206
