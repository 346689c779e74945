name,figure,value
gemm_tile,cell_area_um2,3086.22
gemm_tile,core_area_um2,5158.11
gemm_tile,die_area_um2,5314.41
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,2
gemm_tile,hold_slack_ns,0.008724
gemm_tile,period_ns,0.889
gemm_tile,power_mw,15.9108
gemm_tile,setup_slack_ns,0.050604
gemm_tile,synth_cells,18838
gemm_tile,timed_endpoints,15736
gemm_tile,wire_length_um,70678.3
