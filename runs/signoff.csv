name,figure,value
rxe,bench_cycles,89596
rxe,bench_issue_rate,1.834
rxe,bench_issues_per_job,179
rxe,bench_reissue_cycles,7
rxe,cell_area_um2,8764.85
rxe,core_area_um2,33907.2
rxe,die_area_um2,35911.1
rxe,excepted_endpoints,340
rxe,exceptions,19
rxe,hold_slack_ns,0.02048
rxe,max_delays_ns,11.111
rxe,period_ns,1.111
rxe,power_mw,61.0694
rxe,setup_slack_ns,0.070207
rxe,synth_cells,43307
rxe,timed_endpoints,61569
rxe,wire_length_um,585210
rxe_metal_eco,bench_cycles,89596
rxe_metal_eco,bench_issue_rate,1.834
rxe_metal_eco,bench_issues_per_job,179
rxe_metal_eco,bench_reissue_cycles,7
rxe_metal_eco,cell_area_um2,8764.85
rxe_metal_eco,core_area_um2,33907.2
rxe_metal_eco,die_area_um2,35911.1
rxe_metal_eco,excepted_endpoints,340
rxe_metal_eco,exceptions,19
rxe_metal_eco,hold_slack_ns,0.02048
rxe_metal_eco,max_delays_ns,11.111
rxe_metal_eco,period_ns,1.111
rxe_metal_eco,power_mw,61.0694
rxe_metal_eco,setup_slack_ns,0.070206
rxe_metal_eco,synth_cells,43429
rxe_metal_eco,timed_endpoints,61569
rxe_metal_eco,wire_length_um,585210
