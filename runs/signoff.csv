name,figure,value
trg,bench_reply_cycles,262
trg,bench_rx_symbols_per_cycle,8
trg,bench_turnaround_cycles,10
trg,bench_turnaround_spread_cycles,0
trg,cell_area_um2,868586
trg,core_area_um2,3.02879e+06
trg,die_area_um2,3.05605e+06
trg,excepted_endpoints,13507
trg,exceptions,20
trg,hold_slack_ns,0.078877
trg,max_delays_ns,85.599
trg,period_ns,8.533
trg,power_mw,33.6223
trg,setup_slack_ns,0.31653
trg,synth_cells,48446
trg,timed_endpoints,40271
trg,wire_length_um,5.10784e+06
