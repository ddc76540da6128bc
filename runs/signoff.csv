name,figure,value
tlstx_engine,bench_latency_cycles,4
tlstx_engine,bench_throughput_gbps,214.2
tlstx_engine,cell_area_um2,14525.5
tlstx_engine,core_area_um2,26524.2
tlstx_engine,die_area_um2,27966.3
tlstx_engine,excepted_endpoints,0
tlstx_engine,exceptions,4
tlstx_engine,hold_slack_ns,0.011542
tlstx_engine,period_ns,0.678
tlstx_engine,power_mw,103.998
tlstx_engine,setup_slack_ns,0.018879
tlstx_engine,synth_cells,80923
tlstx_engine,timed_endpoints,70690
tlstx_engine,wire_length_um,643779
tlstx_top,bench_latency_cycles,4
tlstx_top,bench_throughput_gbps,214.2
tlstx_top,cell_area_um2,13153.9
tlstx_top,core_area_um2,168145
tlstx_top,die_area_um2,168145
tlstx_top,excepted_endpoints,2562
tlstx_top,exceptions,18
tlstx_top,hold_slack_ns,0.002879
tlstx_top,max_delays_ns,10.678
tlstx_top,period_ns,0.678
tlstx_top,power_mw,564.368
tlstx_top,setup_slack_ns,-0.097617
tlstx_top,synth_cells,57615
tlstx_top,timed_endpoints,64283
tlstx_top,wire_length_um,1.58343e+06
