name,figure,value
arnprior,bench_busy_end_ns,2.00934e+07
arnprior,bench_busy_start_ns,2.00112e+07
arnprior,bench_cycles,3.09055e+06
arnprior,bench_report_latency_cycles,12612
arnprior,cell_area_um2,2.04061e+06
arnprior,core_area_um2,4.68064e+06
arnprior,die_area_um2,7.94112e+06
arnprior,excepted_endpoints,808
arnprior,exceptions,23
arnprior,hold_slack_ns,0.051082
arnprior,max_delays_ns,46.5
arnprior,period_ns,6.5104
arnprior,power_mw,258.524
arnprior,setup_slack_ns,0.121175
arnprior,synth_cells,104114
arnprior,timed_endpoints,63419
arnprior,wire_length_um,7.63751e+06
arnprior_dual,bench_busy_end_ns,2.00935e+07
arnprior_dual,bench_busy_start_ns,2.00112e+07
arnprior_dual,bench_cycles,3.09456e+06
arnprior_dual,bench_report_latency_cycles,12628
arnprior_dual,cell_area_um2,2.12077e+06
arnprior_dual,core_area_um2,4.68064e+06
arnprior_dual,die_area_um2,7.94112e+06
arnprior_dual,excepted_endpoints,810
arnprior_dual,exceptions,23
arnprior_dual,hold_slack_ns,0.056837
arnprior_dual,max_delays_ns,46.5
arnprior_dual,period_ns,6.5104
arnprior_dual,power_mw,257.778
arnprior_dual,setup_slack_ns,0.062535
arnprior_dual,synth_cells,109369
arnprior_dual,timed_endpoints,66617
arnprior_dual,wire_length_um,8.01364e+06
arnprior_dual_eco,bench_busy_end_ns,2.00935e+07
arnprior_dual_eco,bench_busy_start_ns,2.00112e+07
arnprior_dual_eco,bench_cycles,3.09456e+06
arnprior_dual_eco,bench_report_latency_cycles,12628
arnprior_dual_eco,cell_area_um2,2.12158e+06
arnprior_dual_eco,core_area_um2,4.68064e+06
arnprior_dual_eco,die_area_um2,7.94112e+06
arnprior_dual_eco,excepted_endpoints,810
arnprior_dual_eco,exceptions,23
arnprior_dual_eco,hold_slack_ns,0.056837
arnprior_dual_eco,max_delays_ns,46.5
arnprior_dual_eco,period_ns,6.5104
arnprior_dual_eco,power_mw,257.914
arnprior_dual_eco,setup_slack_ns,0.039767
arnprior_dual_eco,synth_cells,109389
arnprior_dual_eco,timed_endpoints,66642
arnprior_dual_eco,wire_length_um,8.0269e+06
arnprior_eco,bench_busy_end_ns,2.00934e+07
arnprior_eco,bench_busy_start_ns,2.00112e+07
arnprior_eco,bench_cycles,3.09055e+06
arnprior_eco,bench_report_latency_cycles,12612
arnprior_eco,cell_area_um2,2.04135e+06
arnprior_eco,core_area_um2,4.68064e+06
arnprior_eco,die_area_um2,7.94112e+06
arnprior_eco,excepted_endpoints,808
arnprior_eco,exceptions,23
arnprior_eco,hold_slack_ns,0.051082
arnprior_eco,max_delays_ns,46.5
arnprior_eco,period_ns,6.5104
arnprior_eco,power_mw,258.653
arnprior_eco,setup_slack_ns,0.033969
arnprior_eco,synth_cells,104084
arnprior_eco,timed_endpoints,63444
arnprior_eco,wire_length_um,7.6525e+06
