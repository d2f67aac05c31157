name,figure,value
ipred,bench_beats,6144
ipred,bench_bist_macros_passed,16
ipred,bench_cu64_cycles,512
ipred,bench_cycles,8880
ipred,bench_dt_loop_cycles,10
ipred,bench_samples_per_cycle,5.535
ipred,cell_area_um2,16979.1
ipred,core_area_um2,35299.6
ipred,die_area_um2,69251.2
ipred,excepted_endpoints,0
ipred,exceptions,10
ipred,hold_slack_ns,0.009252
ipred,period_ns,0.943
ipred,power_mw,94.8647
ipred,setup_slack_ns,0.017834
ipred,synth_cells,96457
ipred,timed_endpoints,146900
ipred,wire_length_um,1.27208e+06
ipred_833,bench_beats,6144
ipred_833,bench_bist_macros_passed,16
ipred_833,bench_cu64_cycles,512
ipred_833,bench_cycles,8880
ipred_833,bench_dt_loop_cycles,10
ipred_833,bench_samples_per_cycle,5.535
ipred_833,cell_area_um2,17534.5
ipred_833,core_area_um2,35299.6
ipred_833,die_area_um2,69251.2
ipred_833,excepted_endpoints,0
ipred_833,exceptions,10
ipred_833,hold_slack_ns,0.012399
ipred_833,period_ns,0.833
ipred_833,power_mw,106.436
ipred_833,setup_slack_ns,0.003686
ipred_833,synth_cells,94042
ipred_833,timed_endpoints,151664
ipred_833,wire_length_um,1.33105e+06
ipred_compact,bench_beats,6144
ipred_compact,bench_bist_macros_passed,16
ipred_compact,bench_cu64_cycles,512
ipred_compact,bench_cycles,8880
ipred_compact,bench_dt_loop_cycles,10
ipred_compact,bench_samples_per_cycle,5.535
ipred_compact,cell_area_um2,17643
ipred_compact,core_area_um2,27570.8
ipred_compact,die_area_um2,58786.6
ipred_compact,excepted_endpoints,0
ipred_compact,exceptions,10
ipred_compact,hold_slack_ns,0.012822
ipred_compact,period_ns,0.943
ipred_compact,power_mw,53.8703
ipred_compact,setup_slack_ns,0.019068
ipred_compact,synth_cells,100254
ipred_compact,timed_endpoints,147104
ipred_compact,wire_length_um,1.48601e+06
ipred_lp,bench_beats,6144
ipred_lp,bench_bist_macros_passed,16
ipred_lp,bench_cu64_cycles,512
ipred_lp,bench_cycles,8880
ipred_lp,bench_dt_loop_cycles,10
ipred_lp,bench_samples_per_cycle,5.535
ipred_lp,cell_area_um2,17081.9
ipred_lp,core_area_um2,35299.6
ipred_lp,die_area_um2,69251.2
ipred_lp,excepted_endpoints,0
ipred_lp,exceptions,10
ipred_lp,hold_slack_ns,0.00917
ipred_lp,period_ns,0.943
ipred_lp,power_mw,53.0059
ipred_lp,setup_slack_ns,0.019361
ipred_lp,synth_cells,100254
ipred_lp,timed_endpoints,147104
ipred_lp,wire_length_um,1.31599e+06
