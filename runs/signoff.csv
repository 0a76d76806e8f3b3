name,figure,value
gfsk_demod,bench_cycles_per_bit,39.892
gfsk_demod,cell_area_um2,1.24772e+06
gfsk_demod,core_area_um2,7.11082e+06
gfsk_demod,die_area_um2,7.17052e+06
gfsk_demod,excepted_endpoints,14
gfsk_demod,exceptions,10
gfsk_demod,hold_slack_ns,0.071082
gfsk_demod,max_delays_ns,5
gfsk_demod,period_ns,12.5
gfsk_demod,power_mw,102.692
gfsk_demod,setup_slack_ns,0.644901
gfsk_demod,synth_cells,103487
gfsk_demod,timed_endpoints,72602
gfsk_demod,wire_length_um,5.09594e+06
gfsk_demod_4ch,bench_cycles_per_bit,39.931
gfsk_demod_4ch,cell_area_um2,1.67132e+06
gfsk_demod_4ch,core_area_um2,9.04446e+06
gfsk_demod_4ch,die_area_um2,9.11177e+06
gfsk_demod_4ch,excepted_endpoints,14
gfsk_demod_4ch,exceptions,10
gfsk_demod_4ch,hold_slack_ns,0.087323
gfsk_demod_4ch,max_delays_ns,5
gfsk_demod_4ch,period_ns,12.5
gfsk_demod_4ch,power_mw,131.33
gfsk_demod_4ch,setup_slack_ns,0.270539
gfsk_demod_4ch,synth_cells,137959
gfsk_demod_4ch,timed_endpoints,95576
gfsk_demod_4ch,wire_length_um,6.69836e+06
gfsk_demod_eco,bench_cycles_per_bit,39.892
gfsk_demod_eco,cell_area_um2,1.25027e+06
gfsk_demod_eco,core_area_um2,7.11082e+06
gfsk_demod_eco,die_area_um2,7.17052e+06
gfsk_demod_eco,excepted_endpoints,14
gfsk_demod_eco,exceptions,10
gfsk_demod_eco,hold_slack_ns,0.066026
gfsk_demod_eco,max_delays_ns,5
gfsk_demod_eco,period_ns,12.5
gfsk_demod_eco,power_mw,104.681
gfsk_demod_eco,setup_slack_ns,0.474028
gfsk_demod_eco,synth_cells,103487
gfsk_demod_eco,timed_endpoints,72602
gfsk_demod_eco,wire_length_um,5.10024e+06
