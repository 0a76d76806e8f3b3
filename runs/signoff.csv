name,figure,value
gfsk_demod,bench_cycles_per_bit,39.836
gfsk_demod,cell_area_um2,1.15123e+06
gfsk_demod,core_area_um2,6.93495e+06
gfsk_demod,die_area_um2,6.99391e+06
gfsk_demod,excepted_endpoints,14
gfsk_demod,exceptions,10
gfsk_demod,hold_slack_ns,0.101099
gfsk_demod,max_delays_ns,5
gfsk_demod,period_ns,12.5
gfsk_demod,power_mw,101.99
gfsk_demod,setup_slack_ns,0.532978
gfsk_demod,synth_cells,94729
gfsk_demod,timed_endpoints,67963
gfsk_demod,wire_length_um,4.60706e+06
gfsk_demod_4ch,bench_cycles_per_bit,40.006
gfsk_demod_4ch,cell_area_um2,1.54714e+06
gfsk_demod_4ch,core_area_um2,8.8061e+06
gfsk_demod_4ch,die_area_um2,8.87252e+06
gfsk_demod_4ch,excepted_endpoints,14
gfsk_demod_4ch,exceptions,10
gfsk_demod_4ch,hold_slack_ns,0.034032
gfsk_demod_4ch,max_delays_ns,5
gfsk_demod_4ch,period_ns,12.5
gfsk_demod_4ch,power_mw,130.595
gfsk_demod_4ch,setup_slack_ns,0.141144
gfsk_demod_4ch,synth_cells,127067
gfsk_demod_4ch,timed_endpoints,89718
gfsk_demod_4ch,wire_length_um,6.26447e+06
gfsk_demod_eco,bench_cycles_per_bit,39.836
gfsk_demod_eco,cell_area_um2,1.15191e+06
gfsk_demod_eco,core_area_um2,6.93495e+06
gfsk_demod_eco,die_area_um2,6.99391e+06
gfsk_demod_eco,excepted_endpoints,14
gfsk_demod_eco,exceptions,10
gfsk_demod_eco,hold_slack_ns,0.101869
gfsk_demod_eco,max_delays_ns,5
gfsk_demod_eco,period_ns,12.5
gfsk_demod_eco,power_mw,103.901
gfsk_demod_eco,setup_slack_ns,0.357316
gfsk_demod_eco,synth_cells,94729
gfsk_demod_eco,timed_endpoints,67963
gfsk_demod_eco,wire_length_um,4.60641e+06
