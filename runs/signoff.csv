name,figure,value
mup_engine,bench_cycles,4956
mup_engine,bench_lane_latency_max_cycles,15
mup_engine,bench_mbist_cycles,21582
mup_engine,bench_mbist_done_ns,16852
mup_engine,bench_mbist_start_ns,1610
mup_engine,bench_tx_beats_per_cycle_pct,99.22
mup_engine,cell_area_um2,6826.56
mup_engine,core_area_um2,156316
mup_engine,die_area_um2,158668
mup_engine,excepted_endpoints,10914
mup_engine,exceptions,30
mup_engine,hold_slack_ns,0.005899
mup_engine,max_delays_ns,18.678
mup_engine,period_ns,0.678
mup_engine,power_mw,317.596
mup_engine,setup_slack_ns,0.005674
mup_engine,synth_cells,23725
mup_engine,timed_endpoints,96187
mup_engine,wire_length_um,585124
mup_pipe,bench_cycles,4956
mup_pipe,bench_lane_latency_max_cycles,15
mup_pipe,bench_mbist_cycles,21582
mup_pipe,bench_mbist_done_ns,16852
mup_pipe,bench_mbist_start_ns,1610
mup_pipe,bench_tx_beats_per_cycle_pct,99.22
mup_pipe,cell_area_um2,12158
mup_pipe,core_area_um2,25517
mup_pipe,die_area_um2,26597.4
mup_pipe,excepted_endpoints,3706
mup_pipe,exceptions,20
mup_pipe,hold_slack_ns,0.013579
mup_pipe,max_delays_ns,10
mup_pipe,period_ns,0.678
mup_pipe,power_mw,73.3044
mup_pipe,setup_slack_ns,0.009036
mup_pipe,synth_cells,61964
mup_pipe,timed_endpoints,143411
mup_pipe,wire_length_um,582730
