name,figure,value
rxe,bench_cycles,89648
rxe,bench_issue_rate,1.834
rxe,bench_issues_per_job,180
rxe,bench_reissue_cycles,7
rxe,cell_area_um2,8588.13
rxe,core_area_um2,33907.2
rxe,die_area_um2,35911.1
rxe,excepted_endpoints,340
rxe,exceptions,19
rxe,hold_slack_ns,0.022804
rxe,max_delays_ns,11.25
rxe,period_ns,1.25
rxe,power_mw,54.2976
rxe,setup_slack_ns,0.132551
rxe,synth_cells,43181
rxe,timed_endpoints,61398
rxe,wire_length_um,557425
