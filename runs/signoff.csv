name,figure,value
dunnart_cre,bench_replay_cycles_per_request,1.987
dunnart_cre,bench_workload_end_ns,1480.1
dunnart_cre,bench_workload_start_ns,488.9
dunnart_cre,cell_area_um2,16671.1
dunnart_cre,core_area_um2,34819.5
dunnart_cre,die_area_um2,36385.1
dunnart_cre,excepted_endpoints,58342
dunnart_cre,exceptions,42
dunnart_cre,hold_slack_ns,0.002938
dunnart_cre,max_delays_ns,13.6786
dunnart_cre,multicycles,11
dunnart_cre,period_ns,1.25
dunnart_cre,power_mw,82.9002
dunnart_cre,setup_slack_ns,0.010721
dunnart_cre,synth_cells,80190
dunnart_cre,timed_endpoints,190671
dunnart_cre,wire_length_um,852748
