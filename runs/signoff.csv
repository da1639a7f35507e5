name,figure,value
npb_port,bench_credit_decision_cycles,6
npb_port,bench_credit_to_header_cycles,16
npb_port,bench_cycles,11461
npb_port,bench_return_rate_pct,97.5
npb_port,bench_single_stream_rate_pct,50.4
npb_port,bench_steady_end_ns,10191.8
npb_port,bench_steady_start_ns,3525.8
npb_port,cell_area_um2,5169.88
npb_port,core_area_um2,8658.07
npb_port,die_area_um2,8860.5
npb_port,excepted_endpoints,488
npb_port,exceptions,8
npb_port,hold_slack_ns,0.003792
npb_port,max_delays_ns,11.111
npb_port,period_ns,1.111
npb_port,power_mw,10.5914
npb_port,setup_slack_ns,0.006801
npb_port,synth_cells,30414
npb_port,timed_endpoints,30610
npb_port,wire_length_um,192715
npb_top,bench_credit_decision_cycles,6
npb_top,bench_credit_to_header_cycles,16
npb_top,bench_cycles,11461
npb_top,bench_return_rate_pct,97.5
npb_top,bench_single_stream_rate_pct,50.4
npb_top,bench_steady_end_ns,10191.8
npb_top,bench_steady_start_ns,3525.8
npb_top,cell_area_um2,7166
npb_top,core_area_um2,132699
npb_top,die_area_um2,134309
npb_top,excepted_endpoints,4716
npb_top,exceptions,16
npb_top,hold_slack_ns,-0.219581
npb_top,max_delays_ns,11.111
npb_top,multicycles,3
npb_top,period_ns,1.111
npb_top,power_mw,145.71
npb_top,setup_slack_ns,-0.956721
npb_top,synth_cells,32288
npb_top,timed_endpoints,51134
npb_top,wire_length_um,1.36443e+06
