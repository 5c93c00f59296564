name,figure,value
rxe,bench_cycles,89596
rxe,bench_issue_rate,1.834
rxe,bench_issues_per_job,179
rxe,bench_reissue_cycles,7
rxe,cell_area_um2,8392.34
rxe,core_area_um2,33907.2
rxe,die_area_um2,35911.1
rxe,excepted_endpoints,340
rxe,exceptions,19
rxe,hold_slack_ns,0.021469
rxe,max_delays_ns,11.111
rxe,period_ns,1.111
rxe,power_mw,44.7129
rxe,power_outside_macros_mw,9.66916
rxe,setup_slack_ns,0.091015
rxe,synth_cells,40800
rxe,timed_endpoints,61756
rxe,wire_length_um,573079
rxe_2_2,bench_cycles,89596
rxe_2_2,bench_issue_rate,1.834
rxe_2_2,bench_issues_per_job,179
rxe_2_2,bench_reissue_cycles,7
rxe_2_2,cell_area_um2,8764.85
rxe_2_2,core_area_um2,33907.2
rxe_2_2,die_area_um2,35911.1
rxe_2_2,excepted_endpoints,340
rxe_2_2,exceptions,19
rxe_2_2,hold_slack_ns,0.02048
rxe_2_2,max_delays_ns,11.111
rxe_2_2,period_ns,1.111
rxe_2_2,power_mw,61.0706
rxe_2_2,setup_slack_ns,0.070206
rxe_2_2,synth_cells,43469
rxe_2_2,timed_endpoints,61571
rxe_2_2,wire_length_um,585573
