name,figure,value
cvu_tile,bench_mbist_cycles,5776
cvu_tile,bench_snapshot_cycles,4096
cvu_tile,bench_tick_cycles,512
cvu_tile,cell_area_um2,3517.25
cvu_tile,core_area_um2,11218.3
cvu_tile,die_area_um2,11690.3
cvu_tile,excepted_endpoints,0
cvu_tile,exceptions,8
cvu_tile,hold_slack_ns,0.010057
cvu_tile,period_ns,1
cvu_tile,power_mw,79.6809
cvu_tile,setup_slack_ns,0.019951
cvu_tile,synth_cells,20279
cvu_tile,timed_endpoints,32694
cvu_tile,wire_length_um,112997
cvu_top,bench_mbist_cycles,5776
cvu_top,bench_snapshot_cycles,4096
cvu_top,bench_tick_cycles,512
cvu_top,cell_area_um2,4758.59
cvu_top,core_area_um2,126150
cvu_top,die_area_um2,127895
cvu_top,excepted_endpoints,12
cvu_top,exceptions,20
cvu_top,hold_slack_ns,0.016772
cvu_top,max_delays_ns,13
cvu_top,period_ns,1
cvu_top,power_mw,650.441
cvu_top,setup_slack_ns,0.004672
cvu_top,synth_cells,24628
cvu_top,timed_endpoints,45373
cvu_top,wire_length_um,587361
