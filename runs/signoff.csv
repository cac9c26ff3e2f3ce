name,figure,value
loksa_chip,bench_beam_msps,4
loksa_chip,bench_bt_latency_cycles,42
loksa_chip,bench_cycles,75000
loksa_chip,cell_area_um2,1.67463e+06
loksa_chip,core_area_um2,4.48084e+06
loksa_chip,die_area_um2,8.08015e+06
loksa_chip,excepted_endpoints,582
loksa_chip,exceptions,23
loksa_chip,hold_slack_ns,0.076444
loksa_chip,max_delays_ns,8
loksa_chip,multicycles,3
loksa_chip,period_ns,8.474
loksa_chip,power_mw,75.473
loksa_chip,setup_slack_ns,0
loksa_chip,synth_cells,78025
loksa_chip,timed_endpoints,83159
loksa_chip,wire_length_um,5.55558e+06
loksa_eco2,bench_beam_msps,4
loksa_eco2,bench_bt_latency_cycles,42
loksa_eco2,bench_cycles,75000
loksa_eco2,cell_area_um2,1.68579e+06
loksa_eco2,core_area_um2,4.48084e+06
loksa_eco2,die_area_um2,8.08015e+06
loksa_eco2,excepted_endpoints,584
loksa_eco2,exceptions,23
loksa_eco2,hold_slack_ns,0.046834
loksa_eco2,max_delays_ns,8
loksa_eco2,multicycles,3
loksa_eco2,period_ns,8.474
loksa_eco2,power_mw,76.0318
loksa_eco2,setup_slack_ns,0
loksa_eco2,synth_cells,78731
loksa_eco2,timed_endpoints,83706
loksa_eco2,wire_length_um,5.72465e+06
loksa_errmax,bench_beam_msps,4
loksa_errmax,bench_bt_latency_cycles,42
loksa_errmax,bench_cycles,75000
loksa_errmax,cell_area_um2,1.68497e+06
loksa_errmax,core_area_um2,4.48084e+06
loksa_errmax,die_area_um2,8.08015e+06
loksa_errmax,excepted_endpoints,582
loksa_errmax,exceptions,23
loksa_errmax,hold_slack_ns,0.055206
loksa_errmax,max_delays_ns,8
loksa_errmax,multicycles,3
loksa_errmax,period_ns,8.474
loksa_errmax,power_mw,76.0053
loksa_errmax,setup_slack_ns,0
loksa_errmax,synth_cells,78784
loksa_errmax,timed_endpoints,83691
loksa_errmax,wire_length_um,5.70325e+06
