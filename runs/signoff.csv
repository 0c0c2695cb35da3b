name,figure,value
tarqeq_gdc,bench_cycles,32727
tarqeq_gdc,bench_samples_per_cycle,1.5019
tarqeq_gdc,cell_area_um2,788770
tarqeq_gdc,core_area_um2,3.32025e+06
tarqeq_gdc,die_area_um2,3.40203e+06
tarqeq_gdc,excepted_endpoints,5808
tarqeq_gdc,exceptions,8
tarqeq_gdc,hold_slack_ns,0.089005
tarqeq_gdc,max_delays_ns,7.407
tarqeq_gdc,period_ns,7.407
tarqeq_gdc,power_mw,53.6387
tarqeq_gdc,setup_slack_ns,0.989906
tarqeq_gdc,synth_cells,32894
tarqeq_gdc,timed_endpoints,34216
tarqeq_gdc,wire_length_um,3.2663e+06
tarqeq_gdc_148,bench_cycles,32714
tarqeq_gdc_148,bench_samples_per_cycle,1.5025
tarqeq_gdc_148,cell_area_um2,792216
tarqeq_gdc_148,core_area_um2,3.32025e+06
tarqeq_gdc_148,die_area_um2,3.40203e+06
tarqeq_gdc_148,excepted_endpoints,5808
tarqeq_gdc_148,exceptions,8
tarqeq_gdc_148,hold_slack_ns,0.062367
tarqeq_gdc_148,max_delays_ns,6.734
tarqeq_gdc_148,period_ns,6.734
tarqeq_gdc_148,power_mw,58.7809
tarqeq_gdc_148,setup_slack_ns,0.47647
tarqeq_gdc_148,synth_cells,33001
tarqeq_gdc_148,timed_endpoints,34216
tarqeq_gdc_148,wire_length_um,3.18179e+06
tarqeq_gdc_148_eco,bench_cycles,32714
tarqeq_gdc_148_eco,bench_samples_per_cycle,1.5025
tarqeq_gdc_148_eco,cell_area_um2,792216
tarqeq_gdc_148_eco,core_area_um2,3.32025e+06
tarqeq_gdc_148_eco,die_area_um2,3.40203e+06
tarqeq_gdc_148_eco,excepted_endpoints,5808
tarqeq_gdc_148_eco,exceptions,8
tarqeq_gdc_148_eco,hold_slack_ns,0.06255
tarqeq_gdc_148_eco,max_delays_ns,6.734
tarqeq_gdc_148_eco,period_ns,6.734
tarqeq_gdc_148_eco,power_mw,58.8534
tarqeq_gdc_148_eco,setup_slack_ns,0.47647
tarqeq_gdc_148_eco,synth_cells,33001
tarqeq_gdc_148_eco,timed_endpoints,34216
tarqeq_gdc_148_eco,wire_length_um,3.28368e+06
tarqeq_gdc_compact,bench_cycles,32727
tarqeq_gdc_compact,bench_samples_per_cycle,1.5019
tarqeq_gdc_compact,cell_area_um2,788215
tarqeq_gdc_compact,core_area_um2,2.98221e+06
tarqeq_gdc_compact,die_area_um2,3.05974e+06
tarqeq_gdc_compact,excepted_endpoints,5808
tarqeq_gdc_compact,exceptions,8
tarqeq_gdc_compact,hold_slack_ns,0.101928
tarqeq_gdc_compact,max_delays_ns,7.407
tarqeq_gdc_compact,period_ns,7.407
tarqeq_gdc_compact,power_mw,53.4692
tarqeq_gdc_compact,setup_slack_ns,0.908929
tarqeq_gdc_compact,synth_cells,33277
tarqeq_gdc_compact,timed_endpoints,34216
tarqeq_gdc_compact,wire_length_um,3.2274e+06
tarqeq_gdc_eco,bench_cycles,32727
tarqeq_gdc_eco,bench_samples_per_cycle,1.5019
tarqeq_gdc_eco,cell_area_um2,788770
tarqeq_gdc_eco,core_area_um2,3.32025e+06
tarqeq_gdc_eco,die_area_um2,3.40203e+06
tarqeq_gdc_eco,excepted_endpoints,5808
tarqeq_gdc_eco,exceptions,8
tarqeq_gdc_eco,hold_slack_ns,0.089176
tarqeq_gdc_eco,max_delays_ns,7.407
tarqeq_gdc_eco,period_ns,7.407
tarqeq_gdc_eco,power_mw,53.7009
tarqeq_gdc_eco,setup_slack_ns,0.33462
tarqeq_gdc_eco,synth_cells,32894
tarqeq_gdc_eco,timed_endpoints,34216
tarqeq_gdc_eco,wire_length_um,3.36788e+06
tarqeq_gdc_eco_irq,bench_cycles,32727
tarqeq_gdc_eco_irq,bench_samples_per_cycle,1.5019
tarqeq_gdc_eco_irq,cell_area_um2,788770
tarqeq_gdc_eco_irq,core_area_um2,3.32025e+06
tarqeq_gdc_eco_irq,die_area_um2,3.40203e+06
tarqeq_gdc_eco_irq,excepted_endpoints,5808
tarqeq_gdc_eco_irq,exceptions,8
tarqeq_gdc_eco_irq,hold_slack_ns,0.089176
tarqeq_gdc_eco_irq,max_delays_ns,7.407
tarqeq_gdc_eco_irq,period_ns,7.407
tarqeq_gdc_eco_irq,power_mw,53.7012
tarqeq_gdc_eco_irq,setup_slack_ns,0.334628
tarqeq_gdc_eco_irq,synth_cells,33277
tarqeq_gdc_eco_irq,timed_endpoints,34216
tarqeq_gdc_eco_irq,wire_length_um,3.36894e+06
tarqeq_gdc_irq,bench_cycles,32727
tarqeq_gdc_irq,bench_samples_per_cycle,1.5019
tarqeq_gdc_irq,cell_area_um2,788770
tarqeq_gdc_irq,core_area_um2,3.32025e+06
tarqeq_gdc_irq,die_area_um2,3.40203e+06
tarqeq_gdc_irq,excepted_endpoints,5808
tarqeq_gdc_irq,exceptions,8
tarqeq_gdc_irq,hold_slack_ns,0.089004
tarqeq_gdc_irq,max_delays_ns,7.407
tarqeq_gdc_irq,period_ns,7.407
tarqeq_gdc_irq,power_mw,53.6389
tarqeq_gdc_irq,setup_slack_ns,0.989906
tarqeq_gdc_irq,synth_cells,33277
tarqeq_gdc_irq,timed_endpoints,34216
tarqeq_gdc_irq,wire_length_um,3.26736e+06
tarqeq_gdc_lp,bench_cycles,32727
tarqeq_gdc_lp,bench_samples_per_cycle,1.5019
tarqeq_gdc_lp,cell_area_um2,796692
tarqeq_gdc_lp,core_area_um2,3.32025e+06
tarqeq_gdc_lp,die_area_um2,3.40203e+06
tarqeq_gdc_lp,excepted_endpoints,5824
tarqeq_gdc_lp,exceptions,8
tarqeq_gdc_lp,hold_slack_ns,0.080021
tarqeq_gdc_lp,max_delays_ns,7.407
tarqeq_gdc_lp,period_ns,7.407
tarqeq_gdc_lp,power_mw,47.261
tarqeq_gdc_lp,setup_slack_ns,0.74538
tarqeq_gdc_lp,synth_cells,33394
tarqeq_gdc_lp,timed_endpoints,34592
tarqeq_gdc_lp,wire_length_um,3.2099e+06
tarqeq_gdc_lp_eco,bench_cycles,32727
tarqeq_gdc_lp_eco,bench_samples_per_cycle,1.5019
tarqeq_gdc_lp_eco,cell_area_um2,796692
tarqeq_gdc_lp_eco,core_area_um2,3.32025e+06
tarqeq_gdc_lp_eco,die_area_um2,3.40203e+06
tarqeq_gdc_lp_eco,excepted_endpoints,5824
tarqeq_gdc_lp_eco,exceptions,8
tarqeq_gdc_lp_eco,hold_slack_ns,0.080156
tarqeq_gdc_lp_eco,max_delays_ns,7.407
tarqeq_gdc_lp_eco,period_ns,7.407
tarqeq_gdc_lp_eco,power_mw,47.3307
tarqeq_gdc_lp_eco,setup_slack_ns,0.538292
tarqeq_gdc_lp_eco,synth_cells,33394
tarqeq_gdc_lp_eco,timed_endpoints,34592
tarqeq_gdc_lp_eco,wire_length_um,3.31145e+06
