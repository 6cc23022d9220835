name,figure,value
mallow_rtx,bench_rx_bytes_per_kcycle,1000
mallow_rtx,bench_tx_bytes_per_kcycle,1000
mallow_rtx,cell_area_um2,494060
mallow_rtx,core_area_um2,7.10293e+06
mallow_rtx,die_area_um2,7.16152e+06
mallow_rtx,excepted_endpoints,4504
mallow_rtx,exceptions,10
mallow_rtx,hold_slack_ns,0.092884
mallow_rtx,max_delays_ns,53.16
mallow_rtx,period_ns,13.16
mallow_rtx,power_mw,114.234
mallow_rtx,setup_slack_ns,1.94184
mallow_rtx,synth_cells,39390
mallow_rtx,timed_endpoints,37421
mallow_rtx,wire_length_um,2.59562e+06
mallow_rtx-eco,bench_rx_bytes_per_kcycle,1000
mallow_rtx-eco,bench_tx_bytes_per_kcycle,1000
mallow_rtx-eco,cell_area_um2,494061
mallow_rtx-eco,core_area_um2,7.10293e+06
mallow_rtx-eco,die_area_um2,7.16152e+06
mallow_rtx-eco,eco_changed_instances,79
mallow_rtx-eco,excepted_endpoints,4504
mallow_rtx-eco,exceptions,10
mallow_rtx-eco,hold_slack_ns,0.093705
mallow_rtx-eco,max_delays_ns,52.66
mallow_rtx-eco,period_ns,12.66
mallow_rtx-eco,power_mw,116.525
mallow_rtx-eco,setup_slack_ns,1.40871
mallow_rtx-eco,synth_cells,39390
mallow_rtx-eco,timed_endpoints,37421
mallow_rtx-eco,wire_length_um,2.59865e+06
mallow_rtx_w64,bench_rx_bytes_per_kcycle,1000
mallow_rtx_w64,bench_tx_bytes_per_kcycle,1000
mallow_rtx_w64,cell_area_um2,541934
mallow_rtx_w64,core_area_um2,8.05848e+06
mallow_rtx_w64,die_area_um2,8.12088e+06
mallow_rtx_w64,excepted_endpoints,4898
mallow_rtx_w64,exceptions,10
mallow_rtx_w64,hold_slack_ns,0.089606
mallow_rtx_w64,max_delays_ns,52.66
mallow_rtx_w64,period_ns,12.66
mallow_rtx_w64,power_mw,98.1041
mallow_rtx_w64,setup_slack_ns,2.12354
mallow_rtx_w64,synth_cells,41566
mallow_rtx_w64,timed_endpoints,40582
mallow_rtx_w64,wire_length_um,2.90523e+06
mallow_rtx_w64-metal,bench_rx_bytes_per_kcycle,1000
mallow_rtx_w64-metal,bench_tx_bytes_per_kcycle,1000
mallow_rtx_w64-metal,cell_area_um2,541934
mallow_rtx_w64-metal,core_area_um2,8.05848e+06
mallow_rtx_w64-metal,die_area_um2,8.12088e+06
mallow_rtx_w64-metal,eco_changed_instances,0
mallow_rtx_w64-metal,excepted_endpoints,4898
mallow_rtx_w64-metal,exceptions,10
mallow_rtx_w64-metal,hold_slack_ns,0.089606
mallow_rtx_w64-metal,max_delays_ns,52.66
mallow_rtx_w64-metal,period_ns,12.66
mallow_rtx_w64-metal,power_mw,98.1058
mallow_rtx_w64-metal,setup_slack_ns,2.12348
mallow_rtx_w64-metal,synth_cells,43077
mallow_rtx_w64-metal,timed_endpoints,40582
mallow_rtx_w64-metal,wire_length_um,2.90788e+06
mallow_rtx_w64-metal2,bench_rx_bytes_per_kcycle,1000
mallow_rtx_w64-metal2,bench_tx_bytes_per_kcycle,1000
mallow_rtx_w64-metal2,cell_area_um2,541934
mallow_rtx_w64-metal2,core_area_um2,8.05848e+06
mallow_rtx_w64-metal2,die_area_um2,8.12088e+06
mallow_rtx_w64-metal2,eco_changed_instances,0
mallow_rtx_w64-metal2,excepted_endpoints,4900
mallow_rtx_w64-metal2,exceptions,10
mallow_rtx_w64-metal2,hold_slack_ns,0.089606
mallow_rtx_w64-metal2,max_delays_ns,52.66
mallow_rtx_w64-metal2,period_ns,12.66
mallow_rtx_w64-metal2,power_mw,98.1111
mallow_rtx_w64-metal2,setup_slack_ns,2.12343
mallow_rtx_w64-metal2,synth_cells,41709
mallow_rtx_w64-metal2,timed_endpoints,40586
mallow_rtx_w64-metal2,wire_length_um,2.91e+06
mallow_rtx_w64_86,bench_rx_bytes_per_kcycle,1000
mallow_rtx_w64_86,bench_tx_bytes_per_kcycle,1000
mallow_rtx_w64_86,cell_area_um2,548193
mallow_rtx_w64_86,core_area_um2,8.05848e+06
mallow_rtx_w64_86,die_area_um2,8.12088e+06
mallow_rtx_w64_86,excepted_endpoints,4908
mallow_rtx_w64_86,exceptions,10
mallow_rtx_w64_86,hold_slack_ns,0.075747
mallow_rtx_w64_86,max_delays_ns,51.63
mallow_rtx_w64_86,period_ns,11.63
mallow_rtx_w64_86,power_mw,101.586
mallow_rtx_w64_86,setup_slack_ns,1.67149
mallow_rtx_w64_86,synth_cells,41510
mallow_rtx_w64_86,timed_endpoints,40587
mallow_rtx_w64_86,wire_length_um,2.88907e+06
