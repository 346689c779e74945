name,figure,value
gemm_tile,cell_area_um2,3039.96
gemm_tile,core_area_um2,5158.11
gemm_tile,die_area_um2,5314.41
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,2
gemm_tile,hold_slack_ns,0.00449
gemm_tile,period_ns,0.889
gemm_tile,power_mw,15.4889
gemm_tile,setup_slack_ns,0.045713
gemm_tile,synth_cells,18838
gemm_tile,timed_endpoints,15736
gemm_tile,wire_length_um,70766.5
gemm_top,bench_macs_per_cycle,511.03
gemm_top,bench_results_per_cycle,2
gemm_top,cell_area_um2,5734.69
gemm_top,core_area_um2,126015
gemm_top,die_area_um2,129123
gemm_top,excepted_endpoints,1992
gemm_top,exceptions,14
gemm_top,hold_slack_ns,0.006386
gemm_top,max_delays_ns,14.889
gemm_top,period_ns,0.889
gemm_top,power_mw,328.662
gemm_top,setup_slack_ns,0.011515
gemm_top,synth_cells,29161
gemm_top,timed_endpoints,44066
gemm_top,wire_length_um,430110
