name,figure,value
inbound_tx,bench_adapt_cycles,1540
inbound_tx,bench_burst_gap_cycles,0
inbound_tx,bench_cycles,114421
inbound_tx,cell_area_um2,769375
inbound_tx,core_area_um2,2.55295e+06
inbound_tx,die_area_um2,2.62281e+06
inbound_tx,excepted_endpoints,654
inbound_tx,exceptions,53
inbound_tx,hold_slack_ns,0.060463
inbound_tx,max_delays_ns,9.169
inbound_tx,period_ns,8.169
inbound_tx,power_mw,17.3047
inbound_tx,setup_slack_ns,0.074296
inbound_tx,synth_cells,91856
inbound_tx,timed_endpoints,24066
inbound_tx,wire_length_um,3.02316e+06
inbound_tx_iq_swap,bench_adapt_cycles,1540
inbound_tx_iq_swap,bench_burst_gap_cycles,0
inbound_tx_iq_swap,bench_cycles,114463
inbound_tx_iq_swap,cell_area_um2,766511
inbound_tx_iq_swap,core_area_um2,2.56161e+06
inbound_tx_iq_swap,die_area_um2,2.63159e+06
inbound_tx_iq_swap,excepted_endpoints,650
inbound_tx_iq_swap,exceptions,51
inbound_tx_iq_swap,hold_slack_ns,0.065239
inbound_tx_iq_swap,max_delays_ns,9.169
inbound_tx_iq_swap,period_ns,8.169
inbound_tx_iq_swap,power_mw,17.498
inbound_tx_iq_swap,setup_slack_ns,0.013615
inbound_tx_iq_swap,synth_cells,92514
inbound_tx_iq_swap,timed_endpoints,24059
inbound_tx_iq_swap,wire_length_um,3.02381e+06
inbound_tx_pd3,bench_adapt_cycles,1572
inbound_tx_pd3,bench_burst_gap_cycles,0
inbound_tx_pd3,bench_cycles,142497
inbound_tx_pd3,cell_area_um2,921077
inbound_tx_pd3,core_area_um2,2.9504e+06
inbound_tx_pd3,die_area_um2,3.02546e+06
inbound_tx_pd3,excepted_endpoints,654
inbound_tx_pd3,exceptions,53
inbound_tx_pd3,hold_slack_ns,0.059252
inbound_tx_pd3,max_delays_ns,9.169
inbound_tx_pd3,period_ns,8.169
inbound_tx_pd3,power_mw,18.3105
inbound_tx_pd3,setup_slack_ns,0.018392
inbound_tx_pd3,synth_cells,111859
inbound_tx_pd3,timed_endpoints,27806
inbound_tx_pd3,wire_length_um,3.79591e+06
inbound_tx_pd3_iq_swap,bench_adapt_cycles,1572
inbound_tx_pd3_iq_swap,bench_burst_gap_cycles,0
inbound_tx_pd3_iq_swap,bench_cycles,142475
inbound_tx_pd3_iq_swap,cell_area_um2,923646
inbound_tx_pd3_iq_swap,core_area_um2,2.97113e+06
inbound_tx_pd3_iq_swap,die_area_um2,3.04645e+06
inbound_tx_pd3_iq_swap,excepted_endpoints,650
inbound_tx_pd3_iq_swap,exceptions,51
inbound_tx_pd3_iq_swap,hold_slack_ns,0.054298
inbound_tx_pd3_iq_swap,max_delays_ns,9.169
inbound_tx_pd3_iq_swap,period_ns,8.169
inbound_tx_pd3_iq_swap,power_mw,18.0948
inbound_tx_pd3_iq_swap,setup_slack_ns,0.084626
inbound_tx_pd3_iq_swap,synth_cells,113165
inbound_tx_pd3_iq_swap,timed_endpoints,27799
inbound_tx_pd3_iq_swap,wire_length_um,3.64253e+06
