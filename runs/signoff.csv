name,figure,value
kallavesi_isu,bench_issue_rate_pct,100
kallavesi_isu,bench_replay_latency_cycles,6
kallavesi_isu,cell_area_um2,11786.5
kallavesi_isu,core_area_um2,31948.9
kallavesi_isu,die_area_um2,32736.5
kallavesi_isu,excepted_endpoints,2552
kallavesi_isu,exceptions,12
kallavesi_isu,hold_slack_ns,0.011502
kallavesi_isu,max_delays_ns,13.333
kallavesi_isu,period_ns,1.111
kallavesi_isu,power_mw,112.422
kallavesi_isu,setup_slack_ns,0.106755
kallavesi_isu,synth_cells,75794
kallavesi_isu,timed_endpoints,47332
kallavesi_isu,wire_length_um,1.00134e+06
kallavesi_isu_1ghz,bench_issue_rate_pct,100
kallavesi_isu_1ghz,bench_replay_latency_cycles,3
kallavesi_isu_1ghz,cell_area_um2,11947.5
kallavesi_isu_1ghz,core_area_um2,31948.9
kallavesi_isu_1ghz,die_area_um2,32736.5
kallavesi_isu_1ghz,excepted_endpoints,2552
kallavesi_isu_1ghz,exceptions,12
kallavesi_isu_1ghz,hold_slack_ns,0.014399
kallavesi_isu_1ghz,max_delays_ns,13.222
kallavesi_isu_1ghz,period_ns,1
kallavesi_isu_1ghz,power_mw,121.878
kallavesi_isu_1ghz,setup_slack_ns,0.047754
kallavesi_isu_1ghz,synth_cells,73184
kallavesi_isu_1ghz,timed_endpoints,47332
kallavesi_isu_1ghz,wire_length_um,996657
