name,figure,value
tarqeq_gdc,bench_cycles,32705
tarqeq_gdc,bench_samples_per_cycle,1.5029
tarqeq_gdc,cell_area_um2,794970
tarqeq_gdc,core_area_um2,3.32025e+06
tarqeq_gdc,die_area_um2,3.40203e+06
tarqeq_gdc,excepted_endpoints,5810
tarqeq_gdc,exceptions,8
tarqeq_gdc,hold_slack_ns,0.078448
tarqeq_gdc,max_delays_ns,7.407
tarqeq_gdc,period_ns,7.407
tarqeq_gdc,power_mw,54.863
tarqeq_gdc,setup_slack_ns,0.946268
tarqeq_gdc,synth_cells,33310
tarqeq_gdc,timed_endpoints,34318
tarqeq_gdc,wire_length_um,3.20514e+06
tarqeq_gdc_148,bench_cycles,32731
tarqeq_gdc_148,bench_samples_per_cycle,1.5017
tarqeq_gdc_148,cell_area_um2,797492
tarqeq_gdc_148,core_area_um2,3.32025e+06
tarqeq_gdc_148,die_area_um2,3.40203e+06
tarqeq_gdc_148,excepted_endpoints,5810
tarqeq_gdc_148,exceptions,8
tarqeq_gdc_148,hold_slack_ns,0.095829
tarqeq_gdc_148,max_delays_ns,6.734
tarqeq_gdc_148,period_ns,6.734
tarqeq_gdc_148,power_mw,59.1386
tarqeq_gdc_148,setup_slack_ns,0.473642
tarqeq_gdc_148,synth_cells,33263
tarqeq_gdc_148,timed_endpoints,34318
tarqeq_gdc_148,wire_length_um,3.21902e+06
tarqeq_gdc_148_eco,bench_cycles,32731
tarqeq_gdc_148_eco,bench_samples_per_cycle,1.5017
tarqeq_gdc_148_eco,cell_area_um2,797492
tarqeq_gdc_148_eco,core_area_um2,3.32025e+06
tarqeq_gdc_148_eco,die_area_um2,3.40203e+06
tarqeq_gdc_148_eco,excepted_endpoints,5810
tarqeq_gdc_148_eco,exceptions,8
tarqeq_gdc_148_eco,hold_slack_ns,0.095829
tarqeq_gdc_148_eco,max_delays_ns,6.734
tarqeq_gdc_148_eco,period_ns,6.734
tarqeq_gdc_148_eco,power_mw,59.2122
tarqeq_gdc_148_eco,setup_slack_ns,0.473642
tarqeq_gdc_148_eco,synth_cells,33263
tarqeq_gdc_148_eco,timed_endpoints,34318
tarqeq_gdc_148_eco,wire_length_um,3.31965e+06
tarqeq_gdc_compact,bench_cycles,32705
tarqeq_gdc_compact,bench_samples_per_cycle,1.5029
tarqeq_gdc_compact,cell_area_um2,794094
tarqeq_gdc_compact,core_area_um2,2.98221e+06
tarqeq_gdc_compact,die_area_um2,3.05974e+06
tarqeq_gdc_compact,excepted_endpoints,5810
tarqeq_gdc_compact,exceptions,8
tarqeq_gdc_compact,hold_slack_ns,0.079563
tarqeq_gdc_compact,max_delays_ns,7.407
tarqeq_gdc_compact,period_ns,7.407
tarqeq_gdc_compact,power_mw,54.684
tarqeq_gdc_compact,setup_slack_ns,0.989645
tarqeq_gdc_compact,synth_cells,33286
tarqeq_gdc_compact,timed_endpoints,34318
tarqeq_gdc_compact,wire_length_um,3.22639e+06
tarqeq_gdc_eco,bench_cycles,32705
tarqeq_gdc_eco,bench_samples_per_cycle,1.5029
tarqeq_gdc_eco,cell_area_um2,794970
tarqeq_gdc_eco,core_area_um2,3.32025e+06
tarqeq_gdc_eco,die_area_um2,3.40203e+06
tarqeq_gdc_eco,excepted_endpoints,5810
tarqeq_gdc_eco,exceptions,8
tarqeq_gdc_eco,hold_slack_ns,0.078703
tarqeq_gdc_eco,max_delays_ns,7.407
tarqeq_gdc_eco,period_ns,7.407
tarqeq_gdc_eco,power_mw,54.9353
tarqeq_gdc_eco,setup_slack_ns,0.204651
tarqeq_gdc_eco,synth_cells,33310
tarqeq_gdc_eco,timed_endpoints,34318
tarqeq_gdc_eco,wire_length_um,3.30769e+06
tarqeq_gdc_eco_irq,bench_cycles,32705
tarqeq_gdc_eco_irq,bench_samples_per_cycle,1.5029
tarqeq_gdc_eco_irq,cell_area_um2,794970
tarqeq_gdc_eco_irq,core_area_um2,3.32025e+06
tarqeq_gdc_eco_irq,die_area_um2,3.40203e+06
tarqeq_gdc_eco_irq,excepted_endpoints,5810
tarqeq_gdc_eco_irq,exceptions,8
tarqeq_gdc_eco_irq,hold_slack_ns,0.078734
tarqeq_gdc_eco_irq,max_delays_ns,7.407
tarqeq_gdc_eco_irq,period_ns,7.407
tarqeq_gdc_eco_irq,power_mw,54.9355
tarqeq_gdc_eco_irq,setup_slack_ns,0.204557
tarqeq_gdc_eco_irq,synth_cells,33286
tarqeq_gdc_eco_irq,timed_endpoints,34318
tarqeq_gdc_eco_irq,wire_length_um,3.30922e+06
tarqeq_gdc_irq,bench_cycles,32705
tarqeq_gdc_irq,bench_samples_per_cycle,1.5029
tarqeq_gdc_irq,cell_area_um2,794970
tarqeq_gdc_irq,core_area_um2,3.32025e+06
tarqeq_gdc_irq,die_area_um2,3.40203e+06
tarqeq_gdc_irq,excepted_endpoints,5810
tarqeq_gdc_irq,exceptions,8
tarqeq_gdc_irq,hold_slack_ns,0.078448
tarqeq_gdc_irq,max_delays_ns,7.407
tarqeq_gdc_irq,period_ns,7.407
tarqeq_gdc_irq,power_mw,54.8632
tarqeq_gdc_irq,setup_slack_ns,0.94618
tarqeq_gdc_irq,synth_cells,33286
tarqeq_gdc_irq,timed_endpoints,34318
tarqeq_gdc_irq,wire_length_um,3.20666e+06
tarqeq_gdc_lp,bench_cycles,32705
tarqeq_gdc_lp,bench_samples_per_cycle,1.5029
tarqeq_gdc_lp,cell_area_um2,799666
tarqeq_gdc_lp,core_area_um2,3.32025e+06
tarqeq_gdc_lp,die_area_um2,3.40203e+06
tarqeq_gdc_lp,excepted_endpoints,5826
tarqeq_gdc_lp,exceptions,8
tarqeq_gdc_lp,hold_slack_ns,0.047574
tarqeq_gdc_lp,max_delays_ns,7.407
tarqeq_gdc_lp,period_ns,7.407
tarqeq_gdc_lp,power_mw,48.1754
tarqeq_gdc_lp,setup_slack_ns,0.753095
tarqeq_gdc_lp,synth_cells,33713
tarqeq_gdc_lp,timed_endpoints,34694
tarqeq_gdc_lp,wire_length_um,3.21084e+06
tarqeq_gdc_lp_eco,bench_cycles,32705
tarqeq_gdc_lp_eco,bench_samples_per_cycle,1.5029
tarqeq_gdc_lp_eco,cell_area_um2,799666
tarqeq_gdc_lp_eco,core_area_um2,3.32025e+06
tarqeq_gdc_lp_eco,die_area_um2,3.40203e+06
tarqeq_gdc_lp_eco,excepted_endpoints,5826
tarqeq_gdc_lp_eco,exceptions,8
tarqeq_gdc_lp_eco,hold_slack_ns,0.047675
tarqeq_gdc_lp_eco,max_delays_ns,7.407
tarqeq_gdc_lp_eco,period_ns,7.407
tarqeq_gdc_lp_eco,power_mw,48.2418
tarqeq_gdc_lp_eco,setup_slack_ns,0.750772
tarqeq_gdc_lp_eco,synth_cells,33713
tarqeq_gdc_lp_eco,timed_endpoints,34694
tarqeq_gdc_lp_eco,wire_length_um,3.31205e+06
