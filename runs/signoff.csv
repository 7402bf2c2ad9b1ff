name,figure,value
hn_bank-a0,bench_cycles,5988
hn_bank-a0,bench_latency_cycles_max,13
hn_bank-a0,bench_requests_per_kcycle,1000
hn_bank-a0,bench_stride_16_requests_per_kcycle,1000
hn_bank-a0,bench_stride_1_requests_per_kcycle,1000
hn_bank-a0,bench_stride_2_requests_per_kcycle,1000
hn_bank-a0,bench_stride_64_requests_per_kcycle,1000
hn_bank-a0,bench_util_req_in_pct,100
hn_bank-a0,bench_util_req_out_pct,49.8
hn_bank-a0,bench_util_rsp_in_pct,72
hn_bank-a0,bench_util_rsp_out_pct,49.5
hn_bank-a0,bench_util_snp_out_pct,1.2
hn_bank-a0,cell_area_um2,4284.6
hn_bank-a0,core_area_um2,10042.5
hn_bank-a0,die_area_um2,10526.1
hn_bank-a0,excepted_endpoints,0
hn_bank-a0,exceptions,1
hn_bank-a0,hold_slack_ns,0.008267
hn_bank-a0,period_ns,1.111
hn_bank-a0,power_mw,9.83473
hn_bank-a0,setup_slack_ns,0.014612
hn_bank-a0,synth_cells,22201
hn_bank-a0,timed_endpoints,29791
hn_bank-a0,wire_length_um,165085
hn_bank-a1,bench_cycles,6006
hn_bank-a1,bench_latency_cycles_max,13
hn_bank-a1,bench_requests_per_kcycle,1000
hn_bank-a1,bench_stride_16_requests_per_kcycle,1000
hn_bank-a1,bench_stride_1_requests_per_kcycle,1000
hn_bank-a1,bench_stride_2_requests_per_kcycle,1000
hn_bank-a1,bench_stride_64_requests_per_kcycle,1000
hn_bank-a1,bench_util_req_in_pct,100
hn_bank-a1,bench_util_req_out_pct,49.9
hn_bank-a1,bench_util_rsp_in_pct,71.2
hn_bank-a1,bench_util_rsp_out_pct,49.7
hn_bank-a1,bench_util_snp_out_pct,0.8
hn_bank-a1,cell_area_um2,4284.6
hn_bank-a1,core_area_um2,10042.5
hn_bank-a1,die_area_um2,10526.1
hn_bank-a1,excepted_endpoints,0
hn_bank-a1,exceptions,1
hn_bank-a1,hold_slack_ns,0.008267
hn_bank-a1,period_ns,1.111
hn_bank-a1,power_mw,10.095
hn_bank-a1,setup_slack_ns,0.01484
hn_bank-a1,synth_cells,27306
hn_bank-a1,timed_endpoints,29795
hn_bank-a1,wire_length_um,165944
hn_filter-a0,bench_cycles,2368
hn_filter-a0,cell_area_um2,6325.46
hn_filter-a0,core_area_um2,54066.8
hn_filter-a0,die_area_um2,55274.3
hn_filter-a0,excepted_endpoints,0
hn_filter-a0,exceptions,1
hn_filter-a0,hold_slack_ns,0.003635
hn_filter-a0,period_ns,1.111
hn_filter-a0,power_mw,100.211
hn_filter-a0,setup_slack_ns,0.013398
hn_filter-a0,synth_cells,28026
hn_filter-a0,timed_endpoints,41759
hn_filter-a0,wire_length_um,645116
hn_filter-a1,bench_cycles,2421
hn_filter-a1,cell_area_um2,6325.46
hn_filter-a1,core_area_um2,54066.8
hn_filter-a1,die_area_um2,55274.3
hn_filter-a1,excepted_endpoints,0
hn_filter-a1,exceptions,1
hn_filter-a1,hold_slack_ns,0.004148
hn_filter-a1,period_ns,1.111
hn_filter-a1,power_mw,100.515
hn_filter-a1,setup_slack_ns,0.015561
hn_filter-a1,synth_cells,29142
hn_filter-a1,timed_endpoints,41759
hn_filter-a1,wire_length_um,648940
hn_slice-a0,bench_cycles,5988
hn_slice-a0,bench_latency_cycles_max,13
hn_slice-a0,bench_requests_per_kcycle,1000
hn_slice-a0,bench_stride_16_requests_per_kcycle,1000
hn_slice-a0,bench_stride_1_requests_per_kcycle,1000
hn_slice-a0,bench_stride_2_requests_per_kcycle,1000
hn_slice-a0,bench_stride_64_requests_per_kcycle,1000
hn_slice-a0,bench_util_req_in_pct,100
hn_slice-a0,bench_util_req_out_pct,49.8
hn_slice-a0,bench_util_rsp_in_pct,72
hn_slice-a0,bench_util_rsp_out_pct,49.5
hn_slice-a0,bench_util_snp_out_pct,1.2
hn_slice-a0,cell_area_um2,5001.07
hn_slice-a0,core_area_um2,135808
hn_slice-a0,die_area_um2,137950
hn_slice-a0,excepted_endpoints,668
hn_slice-a0,exceptions,16
hn_slice-a0,hold_slack_ns,0.004606
hn_slice-a0,max_delays_ns,11.111
hn_slice-a0,period_ns,1.111
hn_slice-a0,power_mw,4.68934
hn_slice-a0,setup_slack_ns,0.028804
hn_slice-a0,synth_cells,14126
hn_slice-a0,timed_endpoints,38037
hn_slice-a0,wire_length_um,596786
hn_slice-a1,bench_cycles,6006
hn_slice-a1,bench_latency_cycles_max,13
hn_slice-a1,bench_requests_per_kcycle,1000
hn_slice-a1,bench_stride_16_requests_per_kcycle,1000
hn_slice-a1,bench_stride_1_requests_per_kcycle,1000
hn_slice-a1,bench_stride_2_requests_per_kcycle,1000
hn_slice-a1,bench_stride_64_requests_per_kcycle,1000
hn_slice-a1,bench_util_req_in_pct,100
hn_slice-a1,bench_util_req_out_pct,49.9
hn_slice-a1,bench_util_rsp_in_pct,71.2
hn_slice-a1,bench_util_rsp_out_pct,49.7
hn_slice-a1,bench_util_snp_out_pct,0.8
hn_slice-a1,cell_area_um2,5001.07
hn_slice-a1,core_area_um2,135808
hn_slice-a1,die_area_um2,137950
hn_slice-a1,excepted_endpoints,668
hn_slice-a1,exceptions,16
hn_slice-a1,hold_slack_ns,0.004606
hn_slice-a1,max_delays_ns,11.111
hn_slice-a1,period_ns,1.111
hn_slice-a1,power_mw,4.70961
hn_slice-a1,setup_slack_ns,0.028729
hn_slice-a1,synth_cells,14126
hn_slice-a1,timed_endpoints,38037
hn_slice-a1,wire_length_um,596786
