name,figure,value
shadbush_voq,bench_throughput_pct,100
shadbush_voq,bench_uncontended_latency_cycles,9
shadbush_voq,cell_area_um2,1.64075e+06
shadbush_voq,core_area_um2,5.20661e+06
shadbush_voq,die_area_um2,5.33352e+06
shadbush_voq,excepted_endpoints,16
shadbush_voq,exceptions,16
shadbush_voq,hold_slack_ns,0.048775
shadbush_voq,max_delays_ns,21.426
shadbush_voq,period_ns,7.142
shadbush_voq,power_mw,174.817
shadbush_voq,setup_slack_ns,0.071257
shadbush_voq,synth_cells,135896
shadbush_voq,timed_endpoints,88978
shadbush_voq,wire_length_um,8.19163e+06
shadbush_voq-output_disable,bench_throughput_pct,100
shadbush_voq-output_disable,bench_uncontended_latency_cycles,9
shadbush_voq-output_disable,cell_area_um2,1.61211e+06
shadbush_voq-output_disable,core_area_um2,5.20661e+06
shadbush_voq-output_disable,die_area_um2,5.33352e+06
shadbush_voq-output_disable,excepted_endpoints,16
shadbush_voq-output_disable,exceptions,16
shadbush_voq-output_disable,hold_slack_ns,0.047765
shadbush_voq-output_disable,max_delays_ns,21.426
shadbush_voq-output_disable,period_ns,7.142
shadbush_voq-output_disable,power_mw,177.521
shadbush_voq-output_disable,setup_slack_ns,0.151655
shadbush_voq-output_disable,synth_cells,135777
shadbush_voq-output_disable,timed_endpoints,89324
shadbush_voq-output_disable,wire_length_um,8.21838e+06
