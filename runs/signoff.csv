name,figure,value
condor_ce,bench_latency_cycles,10
condor_ce,bench_symbol_cycles,512
condor_ce,cell_area_um2,615421
condor_ce,core_area_um2,3.74507e+06
condor_ce,die_area_um2,3.83114e+06
condor_ce,excepted_endpoints,3510
condor_ce,exceptions,24
condor_ce,hold_slack_ns,0.071096
condor_ce,max_delays_ns,8
condor_ce,period_ns,8
condor_ce,power_mw,79.0634
condor_ce,setup_slack_ns,0.600735
condor_ce,synth_cells,39145
condor_ce,timed_endpoints,22773
condor_ce,wire_length_um,2.40404e+06
condor_ce_7p2,bench_latency_cycles,11
condor_ce_7p2,bench_symbol_cycles,512
condor_ce_7p2,cell_area_um2,604057
condor_ce_7p2,core_area_um2,3.74507e+06
condor_ce_7p2,die_area_um2,3.83114e+06
condor_ce_7p2,excepted_endpoints,3404
condor_ce_7p2,exceptions,24
condor_ce_7p2,hold_slack_ns,0.090443
condor_ce_7p2,max_delays_ns,7.2
condor_ce_7p2,period_ns,7.2
condor_ce_7p2,power_mw,87.7559
condor_ce_7p2,setup_slack_ns,0.460619
condor_ce_7p2,synth_cells,36795
condor_ce_7p2,timed_endpoints,23000
condor_ce_7p2,wire_length_um,2.37544e+06
