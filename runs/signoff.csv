name,figure,value
inbound_tx,bench_adapt_cycles,1540
inbound_tx,bench_burst_gap_cycles,0
inbound_tx,bench_cycles,114463
inbound_tx,cell_area_um2,786967
inbound_tx,core_area_um2,2.58191e+06
inbound_tx,die_area_um2,2.65216e+06
inbound_tx,excepted_endpoints,650
inbound_tx,exceptions,51
inbound_tx,hold_slack_ns,0.056392
inbound_tx,max_delays_ns,9.169
inbound_tx,period_ns,8.169
inbound_tx,power_mw,17.2276
inbound_tx,setup_slack_ns,0.043793
inbound_tx,synth_cells,91332
inbound_tx,timed_endpoints,23653
inbound_tx,wire_length_um,3.05666e+06
