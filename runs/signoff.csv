name,figure,value
illimani_dpd,bench_pass_cycles,12346
illimani_dpd,cell_area_um2,11214.4
illimani_dpd,core_area_um2,52670.2
illimani_dpd,die_area_um2,53666.4
illimani_dpd,excepted_endpoints,1512
illimani_dpd,exceptions,20
illimani_dpd,hold_slack_ns,0.006928
illimani_dpd,max_delays_ns,13.404
illimani_dpd,period_ns,0.904
illimani_dpd,power_mw,87.0957
illimani_dpd,setup_slack_ns,0.008828
illimani_dpd,synth_cells,68376
illimani_dpd,timed_endpoints,37746
illimani_dpd,wire_length_um,554378
