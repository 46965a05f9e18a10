name,figure,value
arnprior,bench_busy_end_ns,2.00934e+07
arnprior,bench_busy_start_ns,2.00112e+07
arnprior,bench_cycles,3.09055e+06
arnprior,bench_report_latency_cycles,12612
arnprior,cell_area_um2,2.04035e+06
arnprior,core_area_um2,4.67753e+06
arnprior,die_area_um2,7.73952e+06
arnprior,excepted_endpoints,804
arnprior,exceptions,23
arnprior,hold_slack_ns,0.05151
arnprior,max_delays_ns,46.5
arnprior,period_ns,6.5104
arnprior,power_mw,256.192
arnprior,setup_slack_ns,0.112986
arnprior,synth_cells,104062
arnprior,timed_endpoints,63417
arnprior,wire_length_um,7.64495e+06
