name,figure,value
mallow_rtx,bench_rx_bytes_per_kcycle,1000
mallow_rtx,bench_tx_bytes_per_kcycle,1000
mallow_rtx,cell_area_um2,502504
mallow_rtx,core_area_um2,7.10293e+06
mallow_rtx,die_area_um2,7.16152e+06
mallow_rtx,excepted_endpoints,4612
mallow_rtx,exceptions,10
mallow_rtx,hold_slack_ns,0.098637
mallow_rtx,max_delays_ns,53.16
mallow_rtx,period_ns,13.16
mallow_rtx,power_mw,113.841
mallow_rtx,setup_slack_ns,2.89883
mallow_rtx,synth_cells,37172
mallow_rtx,timed_endpoints,37617
mallow_rtx,wire_length_um,2.57599e+06
