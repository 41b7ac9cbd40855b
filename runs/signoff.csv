name,figure,value
pyramid_scaler,bench_ingress_samples_per_cycle,4
pyramid_scaler,bench_rendition_latency_cycles,9
pyramid_scaler,bench_search_cycles_per_block,1370
pyramid_scaler,cell_area_um2,8673.45
pyramid_scaler,core_area_um2,19317.9
pyramid_scaler,die_area_um2,20615.1
pyramid_scaler,excepted_endpoints,0
pyramid_scaler,exceptions,2
pyramid_scaler,hold_slack_ns,0.005988
pyramid_scaler,period_ns,0.943
pyramid_scaler,power_mw,60.1273
pyramid_scaler,setup_slack_ns,0.011014
pyramid_scaler,synth_cells,55572
pyramid_scaler,timed_endpoints,38790
pyramid_scaler,wire_length_um,339771
pyramid_scaler_eco1,bench_ingress_samples_per_cycle,4
pyramid_scaler_eco1,bench_rendition_latency_cycles,9
pyramid_scaler_eco1,bench_search_cycles_per_block,1370
pyramid_scaler_eco1,cell_area_um2,8681.38
pyramid_scaler_eco1,core_area_um2,19317.9
pyramid_scaler_eco1,die_area_um2,20615.1
pyramid_scaler_eco1,excepted_endpoints,0
pyramid_scaler_eco1,exceptions,2
pyramid_scaler_eco1,hold_slack_ns,0.006978
pyramid_scaler_eco1,period_ns,0.943
pyramid_scaler_eco1,power_mw,60.1371
pyramid_scaler_eco1,setup_slack_ns,0.01065
pyramid_scaler_eco1,synth_cells,55724
pyramid_scaler_eco1,timed_endpoints,38802
pyramid_scaler_eco1,wire_length_um,340418
