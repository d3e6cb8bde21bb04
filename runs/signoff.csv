name,figure,value
ddc_lane,bench_admission_second_accepted,26
ddc_lane,bench_drain_us,59.8
ddc_lane,bench_free_pages_admission_first,112
ddc_lane,bench_free_pages_admission_running,30
ddc_lane,bench_free_pages_admission_second,82
ddc_lane,bench_free_pages_after_stall,66
ddc_lane,bench_free_pages_errors_start,21
ddc_lane,bench_free_pages_lcas_admitted,89
ddc_lane,bench_free_pages_lcas_five,101
ddc_lane,bench_free_pages_lcas_removed,85
ddc_lane,bench_free_pages_lcas_start,87
ddc_lane,bench_free_pages_stops_full,1
ddc_lane,bench_free_pages_vc12_end,106
ddc_lane,bench_free_pages_vc12_start,106
ddc_lane,bench_free_pages_vc3,85
ddc_lane,bench_free_pages_workload,66
ddc_lane,bench_payload_mbps,599.04
ddc_lane,bench_reserve_admission_first,0
ddc_lane,bench_reserve_admission_running,56
ddc_lane,bench_reserve_admission_second,30
ddc_lane,bench_reserve_after_stall,3
ddc_lane,bench_reserve_errors_start,1
ddc_lane,bench_reserve_lcas_admitted,4
ddc_lane,bench_reserve_lcas_five,2
ddc_lane,bench_reserve_lcas_removed,4
ddc_lane,bench_reserve_lcas_start,4
ddc_lane,bench_reserve_stops_full,1
ddc_lane,bench_reserve_vc12_end,5
ddc_lane,bench_reserve_vc12_start,4
ddc_lane,bench_reserve_vc3,6
ddc_lane,bench_reserve_workload,3
ddc_lane,bench_vc12_payload_mbps,548.35
ddc_lane,bench_window_end_ns,1.78786e+06
ddc_lane,bench_window_start_ns,1.28786e+06
ddc_lane,cell_area_um2,489182
ddc_lane,core_area_um2,1.15038e+06
ddc_lane,die_area_um2,1.20165e+06
ddc_lane,excepted_endpoints,655
ddc_lane,exceptions,12
ddc_lane,hold_slack_ns,0.044834
ddc_lane,max_delays_ns,8
ddc_lane,period_ns,9.645
ddc_lane,power_mw,7.93792
ddc_lane,setup_slack_ns,0.064424
ddc_lane,synth_cells,17508
ddc_lane,timed_endpoints,25259
ddc_lane,wire_length_um,1.51147e+06
ddc_top,bench_admission_second_accepted,26
ddc_top,bench_drain_us,59.8
ddc_top,bench_free_pages_admission_first,112
ddc_top,bench_free_pages_admission_running,30
ddc_top,bench_free_pages_admission_second,82
ddc_top,bench_free_pages_after_stall,66
ddc_top,bench_free_pages_errors_start,21
ddc_top,bench_free_pages_lcas_admitted,89
ddc_top,bench_free_pages_lcas_five,101
ddc_top,bench_free_pages_lcas_removed,85
ddc_top,bench_free_pages_lcas_start,87
ddc_top,bench_free_pages_stops_full,1
ddc_top,bench_free_pages_vc12_end,106
ddc_top,bench_free_pages_vc12_start,106
ddc_top,bench_free_pages_vc3,85
ddc_top,bench_free_pages_workload,66
ddc_top,bench_payload_mbps,599.04
ddc_top,bench_reserve_admission_first,0
ddc_top,bench_reserve_admission_running,56
ddc_top,bench_reserve_admission_second,30
ddc_top,bench_reserve_after_stall,3
ddc_top,bench_reserve_errors_start,1
ddc_top,bench_reserve_lcas_admitted,4
ddc_top,bench_reserve_lcas_five,2
ddc_top,bench_reserve_lcas_removed,4
ddc_top,bench_reserve_lcas_start,4
ddc_top,bench_reserve_stops_full,1
ddc_top,bench_reserve_vc12_end,5
ddc_top,bench_reserve_vc12_start,4
ddc_top,bench_reserve_vc3,6
ddc_top,bench_reserve_workload,3
ddc_top,bench_vc12_payload_mbps,548.35
ddc_top,bench_window_end_ns,1.78786e+06
ddc_top,bench_window_start_ns,1.28786e+06
ddc_top,cell_area_um2,1.783e+06
ddc_top,core_area_um2,1.11382e+07
ddc_top,die_area_um2,1.12827e+07
ddc_top,excepted_endpoints,362
ddc_top,exceptions,12
ddc_top,hold_slack_ns,0.031331
ddc_top,max_delays_ns,8
ddc_top,period_ns,9.645
ddc_top,power_mw,83.7279
ddc_top,setup_slack_ns,0.076771
ddc_top,synth_cells,131613
ddc_top,timed_endpoints,67843
ddc_top,wire_length_um,7.28232e+06
