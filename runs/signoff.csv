name,figure,value
gfsk_demod,bench_cycles_per_bit,39.836
gfsk_demod,cell_area_um2,1.23628e+06
gfsk_demod,core_area_um2,7.10882e+06
gfsk_demod,die_area_um2,7.16851e+06
gfsk_demod,excepted_endpoints,14
gfsk_demod,exceptions,10
gfsk_demod,hold_slack_ns,0.05906
gfsk_demod,max_delays_ns,5
gfsk_demod,period_ns,12.5
gfsk_demod,power_mw,170.379
gfsk_demod,setup_slack_ns,0.990108
gfsk_demod,synth_cells,103943
gfsk_demod,timed_endpoints,67327
gfsk_demod,wire_length_um,5.08016e+06
