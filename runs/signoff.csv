name,figure,value
tlstx_engine,bench_latency_cycles,4
tlstx_engine,bench_throughput_gbps,214.2
tlstx_engine,cell_area_um2,14410.2
tlstx_engine,core_area_um2,26463.7
tlstx_engine,die_area_um2,27904
tlstx_engine,excepted_endpoints,0
tlstx_engine,exceptions,4
tlstx_engine,hold_slack_ns,0.008068
tlstx_engine,period_ns,0.678
tlstx_engine,power_mw,97.8515
tlstx_engine,setup_slack_ns,0.017994
tlstx_engine,synth_cells,80578
tlstx_engine,timed_endpoints,70528
tlstx_engine,wire_length_um,617124
