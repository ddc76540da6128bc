name,figure,value
tlstx_engine,bench_latency_cycles,4
tlstx_engine,bench_throughput_gbps,214.2
tlstx_engine,cell_area_um2,14410.2
tlstx_engine,core_area_um2,26463.7
tlstx_engine,die_area_um2,27904
tlstx_engine,excepted_endpoints,0
tlstx_engine,exceptions,4
tlstx_engine,hold_slack_ns,0.008233
tlstx_engine,period_ns,0.678
tlstx_engine,power_mw,97.8515
tlstx_engine,setup_slack_ns,0.017993
tlstx_engine,synth_cells,80578
tlstx_engine,timed_endpoints,70528
tlstx_engine,wire_length_um,617124
tlstx_top,bench_latency_cycles,4
tlstx_top,bench_throughput_gbps,214.2
tlstx_top,cell_area_um2,13205.7
tlstx_top,core_area_um2,168145
tlstx_top,die_area_um2,168145
tlstx_top,excepted_endpoints,2548
tlstx_top,exceptions,18
tlstx_top,hold_slack_ns,0.001641
tlstx_top,max_delays_ns,10.678
tlstx_top,period_ns,0.678
tlstx_top,power_mw,538.407
tlstx_top,setup_slack_ns,-0.124352
tlstx_top,synth_cells,56160
tlstx_top,timed_endpoints,63371
tlstx_top,wire_length_um,1.62822e+06
