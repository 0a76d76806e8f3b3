name,figure,value
gfsk_demod,bench_cycles_per_bit,39.892
gfsk_demod,cell_area_um2,1.26973e+06
gfsk_demod,core_area_um2,7.11082e+06
gfsk_demod,die_area_um2,7.17052e+06
gfsk_demod,excepted_endpoints,14
gfsk_demod,exceptions,10
gfsk_demod,hold_slack_ns,0.10162
gfsk_demod,max_delays_ns,5
gfsk_demod,period_ns,12.5
gfsk_demod,power_mw,103.683
gfsk_demod,setup_slack_ns,0.345514
gfsk_demod,synth_cells,105217
gfsk_demod,timed_endpoints,73017
gfsk_demod,wire_length_um,5.41194e+06
gfsk_demod_4ch,bench_cycles_per_bit,39.931
gfsk_demod_4ch,cell_area_um2,1.70362e+06
gfsk_demod_4ch,core_area_um2,9.11404e+06
gfsk_demod_4ch,die_area_um2,9.18161e+06
gfsk_demod_4ch,excepted_endpoints,16
gfsk_demod_4ch,exceptions,10
gfsk_demod_4ch,hold_slack_ns,0.025861
gfsk_demod_4ch,max_delays_ns,5
gfsk_demod_4ch,period_ns,12.5
gfsk_demod_4ch,power_mw,132.123
gfsk_demod_4ch,setup_slack_ns,0.393261
gfsk_demod_4ch,synth_cells,141087
gfsk_demod_4ch,timed_endpoints,96505
gfsk_demod_4ch,wire_length_um,7.004e+06
gfsk_demod_eco,bench_cycles_per_bit,39.892
gfsk_demod_eco,cell_area_um2,1.2705e+06
gfsk_demod_eco,core_area_um2,7.11082e+06
gfsk_demod_eco,die_area_um2,7.17052e+06
gfsk_demod_eco,excepted_endpoints,14
gfsk_demod_eco,exceptions,10
gfsk_demod_eco,hold_slack_ns,0.100734
gfsk_demod_eco,max_delays_ns,5
gfsk_demod_eco,period_ns,12.5
gfsk_demod_eco,power_mw,105.622
gfsk_demod_eco,setup_slack_ns,0.04067
gfsk_demod_eco,synth_cells,105217
gfsk_demod_eco,timed_endpoints,73017
gfsk_demod_eco,wire_length_um,5.41197e+06
