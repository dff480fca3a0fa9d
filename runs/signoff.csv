name,figure,value
illimani_dpd,bench_pass_cycles,12346
illimani_dpd,cell_area_um2,10533.9
illimani_dpd,core_area_um2,52670.2
illimani_dpd,die_area_um2,53666.4
illimani_dpd,excepted_endpoints,1576
illimani_dpd,exceptions,20
illimani_dpd,hold_slack_ns,0.007928
illimani_dpd,max_delays_ns,13.404
illimani_dpd,period_ns,0.904
illimani_dpd,power_mw,72.6776
illimani_dpd,setup_slack_ns,0.016603
illimani_dpd,synth_cells,68948
illimani_dpd,timed_endpoints,39082
illimani_dpd,wire_length_um,544189
illimani_dpd_vt,bench_pass_cycles,12346
illimani_dpd_vt,cell_area_um2,10533.9
illimani_dpd_vt,core_area_um2,52670.2
illimani_dpd_vt,die_area_um2,53666.4
illimani_dpd_vt,excepted_endpoints,1576
illimani_dpd_vt,exceptions,20
illimani_dpd_vt,hold_slack_ns,0.008247
illimani_dpd_vt,max_delays_ns,13.404
illimani_dpd_vt,period_ns,0.904
illimani_dpd_vt,power_mw,71.7293
illimani_dpd_vt,setup_slack_ns,0.015067
illimani_dpd_vt,synth_cells,68948
illimani_dpd_vt,timed_endpoints,39082
illimani_dpd_vt,wire_length_um,544189
