name,figure,value
tarqeq_gdc,bench_cycles,32715
tarqeq_gdc,bench_samples_per_cycle,1.5024
tarqeq_gdc,cell_area_um2,798249
tarqeq_gdc,core_area_um2,3.32025e+06
tarqeq_gdc,die_area_um2,3.40203e+06
tarqeq_gdc,excepted_endpoints,5806
tarqeq_gdc,exceptions,8
tarqeq_gdc,hold_slack_ns,0.077035
tarqeq_gdc,max_delays_ns,7.407
tarqeq_gdc,period_ns,7.407
tarqeq_gdc,power_mw,65.1196
tarqeq_gdc,setup_slack_ns,0.667495
tarqeq_gdc,synth_cells,32842
tarqeq_gdc,timed_endpoints,34210
tarqeq_gdc,wire_length_um,3.19878e+06
