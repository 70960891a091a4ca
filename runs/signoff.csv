name,figure,value
binned_demosaic,bench_latency_extra_cycles,31
binned_demosaic,bench_pixels_per_cycle,1
binned_demosaic,cell_area_um2,8668.07
binned_demosaic,core_area_um2,77579.3
binned_demosaic,die_area_um2,80687.3
binned_demosaic,excepted_endpoints,40
binned_demosaic,exceptions,8
binned_demosaic,hold_slack_ns,0.00569
binned_demosaic,max_delays_ns,0.889
binned_demosaic,period_ns,0.889
binned_demosaic,power_mw,54.4319
binned_demosaic,setup_slack_ns,0.051683
binned_demosaic,synth_cells,47656
binned_demosaic,timed_endpoints,58027
binned_demosaic,wire_length_um,520960
