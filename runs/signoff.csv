name,figure,value
cvu_tile,bench_mbist_cycles,5776
cvu_tile,bench_snapshot_cycles,4096
cvu_tile,bench_tick_cycles,512
cvu_tile,cell_area_um2,3419.33
cvu_tile,core_area_um2,11218.3
cvu_tile,die_area_um2,11690.3
cvu_tile,excepted_endpoints,0
cvu_tile,exceptions,8
cvu_tile,hold_slack_ns,0.007189
cvu_tile,period_ns,1
cvu_tile,power_mw,79.9205
cvu_tile,setup_slack_ns,0.096365
cvu_tile,synth_cells,19880
cvu_tile,timed_endpoints,34639
cvu_tile,wire_length_um,124729
cvu_tile_1g1,bench_mbist_cycles,5776
cvu_tile_1g1,bench_snapshot_cycles,4096
cvu_tile_1g1,bench_tick_cycles,512
cvu_tile_1g1,cell_area_um2,3419.33
cvu_tile_1g1,core_area_um2,11218.3
cvu_tile_1g1,die_area_um2,11690.3
cvu_tile_1g1,excepted_endpoints,0
cvu_tile_1g1,exceptions,8
cvu_tile_1g1,hold_slack_ns,0.007189
cvu_tile_1g1,period_ns,0.909
cvu_tile_1g1,power_mw,87.7272
cvu_tile_1g1,setup_slack_ns,0.005365
cvu_tile_1g1,synth_cells,19880
cvu_tile_1g1,timed_endpoints,34639
cvu_tile_1g1,wire_length_um,124729
cvu_top,bench_mbist_cycles,5776
cvu_top,bench_snapshot_cycles,4096
cvu_top,bench_tick_cycles,512
cvu_top,cell_area_um2,5199.13
cvu_top,core_area_um2,126150
cvu_top,die_area_um2,127895
cvu_top,excepted_endpoints,12
cvu_top,exceptions,20
cvu_top,hold_slack_ns,0.009335
cvu_top,max_delays_ns,13
cvu_top,period_ns,1
cvu_top,power_mw,654.165
cvu_top,setup_slack_ns,0.133587
cvu_top,synth_cells,26361
cvu_top,timed_endpoints,51470
cvu_top,wire_length_um,561979
cvu_top_1g1,bench_mbist_cycles,5776
cvu_top_1g1,bench_snapshot_cycles,4096
cvu_top_1g1,bench_tick_cycles,512
cvu_top_1g1,cell_area_um2,5199.13
cvu_top_1g1,core_area_um2,126150
cvu_top_1g1,die_area_um2,127895
cvu_top_1g1,excepted_endpoints,12
cvu_top_1g1,exceptions,20
cvu_top_1g1,hold_slack_ns,0.009335
cvu_top_1g1,max_delays_ns,12.727
cvu_top_1g1,period_ns,0.909
cvu_top_1g1,power_mw,718.078
cvu_top_1g1,setup_slack_ns,0.042587
cvu_top_1g1,synth_cells,26361
cvu_top_1g1,timed_endpoints,51470
cvu_top_1g1,wire_length_um,561979
