name,figure,value
gfsk_demod,bench_cycles_per_bit,39.836
gfsk_demod,cell_area_um2,1.22318e+06
gfsk_demod,core_area_um2,7.11082e+06
gfsk_demod,die_area_um2,7.17052e+06
gfsk_demod,excepted_endpoints,14
gfsk_demod,exceptions,10
gfsk_demod,hold_slack_ns,0.113613
gfsk_demod,max_delays_ns,5
gfsk_demod,period_ns,12.5
gfsk_demod,power_mw,170.291
gfsk_demod,setup_slack_ns,0.754058
gfsk_demod,synth_cells,105379
gfsk_demod,timed_endpoints,67339
gfsk_demod,wire_length_um,4.98844e+06
gfsk_demod_eco,bench_cycles_per_bit,39.836
gfsk_demod_eco,cell_area_um2,1.2234e+06
gfsk_demod_eco,core_area_um2,7.11082e+06
gfsk_demod_eco,die_area_um2,7.17052e+06
gfsk_demod_eco,excepted_endpoints,14
gfsk_demod_eco,exceptions,10
gfsk_demod_eco,hold_slack_ns,0.117566
gfsk_demod_eco,max_delays_ns,5
gfsk_demod_eco,period_ns,12.5
gfsk_demod_eco,power_mw,172.616
gfsk_demod_eco,setup_slack_ns,0.569306
gfsk_demod_eco,synth_cells,105379
gfsk_demod_eco,timed_endpoints,67339
gfsk_demod_eco,wire_length_um,4.98857e+06
