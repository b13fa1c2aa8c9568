name,figure,value
kohuhu_ref,bench_tile_cycles_2pass,1024
kohuhu_ref,bench_tile_cycles_3pass,1536
kohuhu_ref,cell_area_um2,7787.38
kohuhu_ref,core_area_um2,25230.8
kohuhu_ref,die_area_um2,25578.1
kohuhu_ref,excepted_endpoints,0
kohuhu_ref,exceptions,2
kohuhu_ref,hold_slack_ns,0.009995
kohuhu_ref,period_ns,0.889
kohuhu_ref,power_mw,52.024
kohuhu_ref,setup_slack_ns,0.028128
kohuhu_ref,synth_cells,55498
kohuhu_ref,timed_endpoints,25578
kohuhu_ref,wire_length_um,220936
kohuhu_ref-compact,bench_tile_cycles_2pass,1024
kohuhu_ref-compact,bench_tile_cycles_3pass,1536
kohuhu_ref-compact,cell_area_um2,8065.12
kohuhu_ref-compact,core_area_um2,21365.2
kohuhu_ref-compact,die_area_um2,21684.8
kohuhu_ref-compact,excepted_endpoints,0
kohuhu_ref-compact,exceptions,2
kohuhu_ref-compact,hold_slack_ns,0.009745
kohuhu_ref-compact,period_ns,0.889
kohuhu_ref-compact,power_mw,53.901
kohuhu_ref-compact,setup_slack_ns,0.025473
kohuhu_ref-compact,synth_cells,55498
kohuhu_ref-compact,timed_endpoints,25578
kohuhu_ref-compact,wire_length_um,256435
