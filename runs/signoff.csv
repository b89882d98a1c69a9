name,figure,value
condor_ce,bench_latency_cycles,10
condor_ce,bench_symbol_cycles,512
condor_ce,cell_area_um2,651751
condor_ce,core_area_um2,3.74507e+06
condor_ce,die_area_um2,3.83114e+06
condor_ce,excepted_endpoints,3510
condor_ce,exceptions,24
condor_ce,hold_slack_ns,0.070536
condor_ce,max_delays_ns,8
condor_ce,period_ns,8
condor_ce,power_mw,89.0933
condor_ce,setup_slack_ns,0.515173
condor_ce,synth_cells,39145
condor_ce,timed_endpoints,22773
condor_ce,wire_length_um,2.40476e+06
