name,figure,value
binned_demosaic,bench_latency_extra_cycles,31
binned_demosaic,bench_pixels_per_cycle,1
binned_demosaic,cell_area_um2,8165.11
binned_demosaic,core_area_um2,77579.3
binned_demosaic,die_area_um2,80687.3
binned_demosaic,excepted_endpoints,58
binned_demosaic,exceptions,8
binned_demosaic,hold_slack_ns,0.006891
binned_demosaic,max_delays_ns,0.889
binned_demosaic,period_ns,0.889
binned_demosaic,power_mw,49.2426
binned_demosaic,setup_slack_ns,0.029025
binned_demosaic,synth_cells,47780
binned_demosaic,timed_endpoints,67478
binned_demosaic,wire_length_um,360055
binned_demosaic_1125,bench_latency_extra_cycles,31
binned_demosaic_1125,bench_pixels_per_cycle,1
binned_demosaic_1125,cell_area_um2,8143.78
binned_demosaic_1125,core_area_um2,77579.3
binned_demosaic_1125,die_area_um2,80687.3
binned_demosaic_1125,excepted_endpoints,58
binned_demosaic_1125,exceptions,8
binned_demosaic_1125,hold_slack_ns,0.006492
binned_demosaic_1125,max_delays_ns,0.889
binned_demosaic_1125,period_ns,0.889
binned_demosaic_1125,power_mw,48.7787
binned_demosaic_1125,setup_slack_ns,0.038046
binned_demosaic_1125,synth_cells,48114
binned_demosaic_1125,timed_endpoints,67724
binned_demosaic_1125,wire_length_um,360934
binned_demosaic_1125_eco,bench_latency_extra_cycles,31
binned_demosaic_1125_eco,bench_pixels_per_cycle,1
binned_demosaic_1125_eco,cell_area_um2,8143.78
binned_demosaic_1125_eco,core_area_um2,77579.3
binned_demosaic_1125_eco,die_area_um2,80687.3
binned_demosaic_1125_eco,excepted_endpoints,58
binned_demosaic_1125_eco,exceptions,8
binned_demosaic_1125_eco,hold_slack_ns,0.006492
binned_demosaic_1125_eco,max_delays_ns,0.889
binned_demosaic_1125_eco,period_ns,0.889
binned_demosaic_1125_eco,power_mw,48.7789
binned_demosaic_1125_eco,setup_slack_ns,0.038046
binned_demosaic_1125_eco,synth_cells,48816
binned_demosaic_1125_eco,timed_endpoints,67724
binned_demosaic_1125_eco,wire_length_um,361160
binned_demosaic_1250,bench_latency_extra_cycles,31
binned_demosaic_1250,bench_pixels_per_cycle,1
binned_demosaic_1250,cell_area_um2,8486.96
binned_demosaic_1250,core_area_um2,77579.3
binned_demosaic_1250,die_area_um2,80687.3
binned_demosaic_1250,excepted_endpoints,58
binned_demosaic_1250,exceptions,8
binned_demosaic_1250,hold_slack_ns,0.005178
binned_demosaic_1250,max_delays_ns,0.8
binned_demosaic_1250,period_ns,0.8
binned_demosaic_1250,power_mw,56.0611
binned_demosaic_1250,setup_slack_ns,0.032544
binned_demosaic_1250,synth_cells,49268
binned_demosaic_1250,timed_endpoints,67720
binned_demosaic_1250,wire_length_um,358240
binned_demosaic_eco,bench_latency_extra_cycles,31
binned_demosaic_eco,bench_pixels_per_cycle,1
binned_demosaic_eco,cell_area_um2,8190.69
binned_demosaic_eco,core_area_um2,77579.3
binned_demosaic_eco,die_area_um2,80687.3
binned_demosaic_eco,excepted_endpoints,58
binned_demosaic_eco,exceptions,8
binned_demosaic_eco,hold_slack_ns,0.006896
binned_demosaic_eco,max_delays_ns,0.889
binned_demosaic_eco,period_ns,0.889
binned_demosaic_eco,power_mw,49.267
binned_demosaic_eco,setup_slack_ns,0.020426
binned_demosaic_eco,synth_cells,48114
binned_demosaic_eco,timed_endpoints,67720
binned_demosaic_eco,wire_length_um,364277
binned_demosaic_r15,bench_latency_extra_cycles,31
binned_demosaic_r15,bench_peak_first_ns,340.932
binned_demosaic_r15,bench_peak_last_ns,24506.6
binned_demosaic_r15,bench_peak_pixel_share_pct,94.17
binned_demosaic_r15,bench_pixels_per_cycle,1
binned_demosaic_r15,cell_area_um2,8176.67
binned_demosaic_r15,core_area_um2,77579.3
binned_demosaic_r15,die_area_um2,80687.3
binned_demosaic_r15,excepted_endpoints,58
binned_demosaic_r15,exceptions,8
binned_demosaic_r15,hold_slack_ns,0.006357
binned_demosaic_r15,max_delays_ns,0.889
binned_demosaic_r15,period_ns,0.889
binned_demosaic_r15,power_mw,56.0395
binned_demosaic_r15,setup_slack_ns,0.043983
binned_demosaic_r15,synth_cells,48365
binned_demosaic_r15,timed_endpoints,67759
binned_demosaic_r15,wire_length_um,359860
binned_demosaic_t21,bench_latency_extra_cycles,34
binned_demosaic_t21,bench_peak_first_ns,298.26
binned_demosaic_t21,bench_peak_last_ns,24463.9
binned_demosaic_t21,bench_peak_pixel_share_pct,94.17
binned_demosaic_t21,bench_pixels_per_cycle,1
binned_demosaic_t21,cell_area_um2,9196.68
binned_demosaic_t21,core_area_um2,91409.3
binned_demosaic_t21,die_area_um2,94781.8
binned_demosaic_t21,excepted_endpoints,64
binned_demosaic_t21,exceptions,8
binned_demosaic_t21,hold_slack_ns,0.006856
binned_demosaic_t21,max_delays_ns,0.889
binned_demosaic_t21,period_ns,0.889
binned_demosaic_t21,power_mw,66.597
binned_demosaic_t21,setup_slack_ns,0.044013
binned_demosaic_t21,synth_cells,53497
binned_demosaic_t21,timed_endpoints,75103
binned_demosaic_t21,wire_length_um,403271
binned_demosaic_t5,bench_latency_extra_cycles,34
binned_demosaic_t5,bench_pixels_per_cycle,1
binned_demosaic_t5,cell_area_um2,9231.88
binned_demosaic_t5,core_area_um2,91409.3
binned_demosaic_t5,die_area_um2,94781.8
binned_demosaic_t5,excepted_endpoints,64
binned_demosaic_t5,exceptions,8
binned_demosaic_t5,hold_slack_ns,0.005762
binned_demosaic_t5,max_delays_ns,0.889
binned_demosaic_t5,period_ns,0.889
binned_demosaic_t5,power_mw,56.162
binned_demosaic_t5,setup_slack_ns,0.044647
binned_demosaic_t5,synth_cells,53287
binned_demosaic_t5,timed_endpoints,75085
binned_demosaic_t5,wire_length_um,408460
