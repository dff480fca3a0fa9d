name,figure,value
illimani_dpd,bench_pass_cycles,12346
illimani_dpd,cell_area_um2,10758.1
illimani_dpd,core_area_um2,52670.2
illimani_dpd,die_area_um2,53666.4
illimani_dpd,excepted_endpoints,1548
illimani_dpd,exceptions,20
illimani_dpd,hold_slack_ns,0.007892
illimani_dpd,max_delays_ns,13.404
illimani_dpd,period_ns,0.904
illimani_dpd,power_mw,72.6771
illimani_dpd,setup_slack_ns,0.002866
illimani_dpd,synth_cells,68418
illimani_dpd,timed_endpoints,39032
illimani_dpd,wire_length_um,523524
illimani_dpd_vt,bench_pass_cycles,12346
illimani_dpd_vt,cell_area_um2,10758.1
illimani_dpd_vt,core_area_um2,52670.2
illimani_dpd_vt,die_area_um2,53666.4
illimani_dpd_vt,excepted_endpoints,1548
illimani_dpd_vt,exceptions,20
illimani_dpd_vt,hold_slack_ns,0.010595
illimani_dpd_vt,max_delays_ns,13.404
illimani_dpd_vt,period_ns,0.904
illimani_dpd_vt,power_mw,71.7281
illimani_dpd_vt,setup_slack_ns,0.004277
illimani_dpd_vt,synth_cells,68418
illimani_dpd_vt,timed_endpoints,39032
illimani_dpd_vt,wire_length_um,523524
