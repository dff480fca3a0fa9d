name,figure,value
illimani_dpd,bench_pass_cycles,12346
illimani_dpd,cell_area_um2,10704.8
illimani_dpd,core_area_um2,52670.2
illimani_dpd,die_area_um2,53666.4
illimani_dpd,excepted_endpoints,1576
illimani_dpd,exceptions,20
illimani_dpd,hold_slack_ns,0.008595
illimani_dpd,max_delays_ns,13.404
illimani_dpd,period_ns,0.904
illimani_dpd,power_mw,72.807
illimani_dpd,setup_slack_ns,0.017074
illimani_dpd,synth_cells,68869
illimani_dpd,timed_endpoints,39098
illimani_dpd,wire_length_um,549087
illimani_dpd_eco,bench_pass_cycles,12346
illimani_dpd_eco,cell_area_um2,10718
illimani_dpd_eco,core_area_um2,52670.2
illimani_dpd_eco,die_area_um2,53666.4
illimani_dpd_eco,excepted_endpoints,1576
illimani_dpd_eco,exceptions,20
illimani_dpd_eco,hold_slack_ns,0.009418
illimani_dpd_eco,max_delays_ns,13.404
illimani_dpd_eco,period_ns,0.904
illimani_dpd_eco,power_mw,71.8761
illimani_dpd_eco,setup_slack_ns,0.015155
illimani_dpd_eco,synth_cells,69074
illimani_dpd_eco,timed_endpoints,39086
illimani_dpd_eco,wire_length_um,546432
illimani_dpd_vt,bench_pass_cycles,12346
illimani_dpd_vt,cell_area_um2,10704.8
illimani_dpd_vt,core_area_um2,52670.2
illimani_dpd_vt,die_area_um2,53666.4
illimani_dpd_vt,excepted_endpoints,1576
illimani_dpd_vt,exceptions,20
illimani_dpd_vt,hold_slack_ns,0.010313
illimani_dpd_vt,max_delays_ns,13.404
illimani_dpd_vt,period_ns,0.904
illimani_dpd_vt,power_mw,71.85
illimani_dpd_vt,setup_slack_ns,0.015132
illimani_dpd_vt,synth_cells,68869
illimani_dpd_vt,timed_endpoints,39098
illimani_dpd_vt,wire_length_um,549087
