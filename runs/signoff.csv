name,figure,value
condor_ce,bench_latency_cycles,10
condor_ce,bench_symbol_cycles,512
condor_ce,cell_area_um2,633030
condor_ce,core_area_um2,3.74507e+06
condor_ce,die_area_um2,3.83114e+06
condor_ce,excepted_endpoints,6100
condor_ce,exceptions,36
condor_ce,hold_slack_ns,0.07659
condor_ce,max_delays_ns,8
condor_ce,period_ns,8
condor_ce,power_mw,77.9058
condor_ce,setup_slack_ns,0.45678
condor_ce,synth_cells,38831
condor_ce,timed_endpoints,34349
condor_ce,wire_length_um,2.4102e+06
condor_ce_7p2,bench_latency_cycles,11
condor_ce_7p2,bench_symbol_cycles,512
condor_ce_7p2,cell_area_um2,626247
condor_ce_7p2,core_area_um2,3.74507e+06
condor_ce_7p2,die_area_um2,3.83114e+06
condor_ce_7p2,excepted_endpoints,5954
condor_ce_7p2,exceptions,36
condor_ce_7p2,hold_slack_ns,0.096998
condor_ce_7p2,max_delays_ns,7.2
condor_ce_7p2,period_ns,7.2
condor_ce_7p2,power_mw,88.271
condor_ce_7p2,setup_slack_ns,0.550362
condor_ce_7p2,synth_cells,36911
condor_ce_7p2,timed_endpoints,34682
condor_ce_7p2,wire_length_um,2.35361e+06
condor_ce_7p2_gain_hold,bench_latency_cycles,11
condor_ce_7p2_gain_hold,bench_symbol_cycles,512
condor_ce_7p2_gain_hold,cell_area_um2,615314
condor_ce_7p2_gain_hold,core_area_um2,3.74507e+06
condor_ce_7p2_gain_hold,die_area_um2,3.83114e+06
condor_ce_7p2_gain_hold,excepted_endpoints,5970
condor_ce_7p2_gain_hold,exceptions,36
condor_ce_7p2_gain_hold,hold_slack_ns,0.082382
condor_ce_7p2_gain_hold,max_delays_ns,7.2
condor_ce_7p2_gain_hold,period_ns,7.2
condor_ce_7p2_gain_hold,power_mw,88.1407
condor_ce_7p2_gain_hold,setup_slack_ns,0.458793
condor_ce_7p2_gain_hold,synth_cells,36829
condor_ce_7p2_gain_hold,timed_endpoints,34553
condor_ce_7p2_gain_hold,wire_length_um,2.38454e+06
condor_ce_eco_trial,bench_latency_cycles,10
condor_ce_eco_trial,bench_symbol_cycles,512
condor_ce_eco_trial,cell_area_um2,628911
condor_ce_eco_trial,core_area_um2,3.74507e+06
condor_ce_eco_trial,die_area_um2,3.83114e+06
condor_ce_eco_trial,excepted_endpoints,6000
condor_ce_eco_trial,exceptions,36
condor_ce_eco_trial,hold_slack_ns,0.077554
condor_ce_eco_trial,max_delays_ns,8
condor_ce_eco_trial,period_ns,8
condor_ce_eco_trial,power_mw,79.5487
condor_ce_eco_trial,setup_slack_ns,0.560386
condor_ce_eco_trial,synth_cells,39065
condor_ce_eco_trial,timed_endpoints,34152
condor_ce_eco_trial,wire_length_um,2.40236e+06
condor_ce_gain_hold,bench_latency_cycles,10
condor_ce_gain_hold,bench_symbol_cycles,512
condor_ce_gain_hold,cell_area_um2,628911
condor_ce_gain_hold,core_area_um2,3.74507e+06
condor_ce_gain_hold,die_area_um2,3.83114e+06
condor_ce_gain_hold,excepted_endpoints,6008
condor_ce_gain_hold,exceptions,36
condor_ce_gain_hold,hold_slack_ns,0.077554
condor_ce_gain_hold,max_delays_ns,8
condor_ce_gain_hold,period_ns,8
condor_ce_gain_hold,power_mw,79.5796
condor_ce_gain_hold,setup_slack_ns,0.55857
condor_ce_gain_hold,synth_cells,39173
condor_ce_gain_hold,timed_endpoints,34176
condor_ce_gain_hold,wire_length_um,2.40778e+06
