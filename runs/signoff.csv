name,figure,value
kohuhu_ref,bench_tile_cycles_2pass,1024
kohuhu_ref,bench_tile_cycles_3pass,1536
kohuhu_ref,cell_area_um2,7941.73
kohuhu_ref,core_area_um2,25240.6
kohuhu_ref,die_area_um2,25587.9
kohuhu_ref,excepted_endpoints,0
kohuhu_ref,exceptions,1
kohuhu_ref,hold_slack_ns,0.007873
kohuhu_ref,period_ns,0.889
kohuhu_ref,power_mw,69.6521
kohuhu_ref,setup_slack_ns,0.010791
kohuhu_ref,synth_cells,55555
kohuhu_ref,timed_endpoints,25480
kohuhu_ref,wire_length_um,229394
kohuhu_ref-compact,bench_tile_cycles_2pass,1024
kohuhu_ref-compact,bench_tile_cycles_3pass,1536
kohuhu_ref-compact,cell_area_um2,8007.67
kohuhu_ref-compact,core_area_um2,21408.8
kohuhu_ref-compact,die_area_um2,21728.7
kohuhu_ref-compact,excepted_endpoints,0
kohuhu_ref-compact,exceptions,1
kohuhu_ref-compact,hold_slack_ns,0.008889
kohuhu_ref-compact,period_ns,0.889
kohuhu_ref-compact,power_mw,70.4226
kohuhu_ref-compact,setup_slack_ns,0.008644
kohuhu_ref-compact,synth_cells,55555
kohuhu_ref-compact,timed_endpoints,25480
kohuhu_ref-compact,wire_length_um,261090
