name,figure,value
gfsk_demod,bench_cycles_per_bit,39.892
gfsk_demod,cell_area_um2,1.23922e+06
gfsk_demod,core_area_um2,7.08506e+06
gfsk_demod,die_area_um2,7.14465e+06
gfsk_demod,excepted_endpoints,14
gfsk_demod,exceptions,10
gfsk_demod,hold_slack_ns,0.042085
gfsk_demod,max_delays_ns,5
gfsk_demod,period_ns,12.5
gfsk_demod,power_mw,103.419
gfsk_demod,setup_slack_ns,1.06539
gfsk_demod,synth_cells,103567
gfsk_demod,timed_endpoints,72147
gfsk_demod,wire_length_um,5.09247e+06
gfsk_demod_4ch,bench_cycles_per_bit,39.931
gfsk_demod_4ch,cell_area_um2,1.65087e+06
gfsk_demod_4ch,core_area_um2,9.01089e+06
gfsk_demod_4ch,die_area_um2,9.07809e+06
gfsk_demod_4ch,excepted_endpoints,14
gfsk_demod_4ch,exceptions,10
gfsk_demod_4ch,hold_slack_ns,0.076703
gfsk_demod_4ch,max_delays_ns,5
gfsk_demod_4ch,period_ns,12.5
gfsk_demod_4ch,power_mw,131.301
gfsk_demod_4ch,setup_slack_ns,0.276094
gfsk_demod_4ch,synth_cells,137533
gfsk_demod_4ch,timed_endpoints,95184
gfsk_demod_4ch,wire_length_um,6.67131e+06
gfsk_demod_eco,bench_cycles_per_bit,39.892
gfsk_demod_eco,cell_area_um2,1.23965e+06
gfsk_demod_eco,core_area_um2,7.08506e+06
gfsk_demod_eco,die_area_um2,7.14465e+06
gfsk_demod_eco,excepted_endpoints,14
gfsk_demod_eco,exceptions,10
gfsk_demod_eco,hold_slack_ns,0.001026
gfsk_demod_eco,max_delays_ns,5
gfsk_demod_eco,period_ns,12.5
gfsk_demod_eco,power_mw,105.318
gfsk_demod_eco,setup_slack_ns,0.925874
gfsk_demod_eco,synth_cells,103567
gfsk_demod_eco,timed_endpoints,72147
gfsk_demod_eco,wire_length_um,5.09333e+06
