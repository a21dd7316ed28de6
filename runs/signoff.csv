name,figure,value
mup_engine,bench_cycles,5770
mup_engine,bench_lane_latency_max_cycles,14
mup_engine,bench_mbist_cycles,21582
mup_engine,bench_mbist_done_ns,16852
mup_engine,bench_mbist_start_ns,1610
mup_engine,bench_tx_beats_per_cycle_pct,99.22
mup_engine,cell_area_um2,7350.52
mup_engine,core_area_um2,161034
mup_engine,die_area_um2,163445
mup_engine,excepted_endpoints,10664
mup_engine,exceptions,26
mup_engine,hold_slack_ns,0.005496
mup_engine,max_delays_ns,18.678
mup_engine,period_ns,0.678
mup_engine,power_mw,351.84
mup_engine,setup_slack_ns,0.007705
mup_engine,synth_cells,23642
mup_engine,timed_endpoints,99780
mup_engine,wire_length_um,559628
mup_pipe,bench_cycles,5770
mup_pipe,bench_lane_latency_max_cycles,14
mup_pipe,bench_mbist_cycles,21582
mup_pipe,bench_mbist_done_ns,16852
mup_pipe,bench_mbist_start_ns,1610
mup_pipe,bench_tx_beats_per_cycle_pct,99.22
mup_pipe,cell_area_um2,12452.2
mup_pipe,core_area_um2,26721.3
mup_pipe,die_area_um2,27635
mup_pipe,excepted_endpoints,3710
mup_pipe,exceptions,16
mup_pipe,hold_slack_ns,0.004545
mup_pipe,max_delays_ns,10
mup_pipe,period_ns,0.678
mup_pipe,power_mw,81.3822
mup_pipe,setup_slack_ns,0.003243
mup_pipe,synth_cells,65557
mup_pipe,timed_endpoints,149436
mup_pipe,wire_length_um,587112
