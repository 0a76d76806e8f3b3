# The layout times the stitched shift paths on the core clock as well, so that hold repair
# covers them with the functional paths. Scan enable is set free after the functional SDC is
# read, and the flow's own constraints for the later stages keep it free. Sign-off and the
# hand-off read the functional SDC, which holds it low.
unset_case_analysis [get_ports scan_en]
puts "shift_paths: scan_en is free in the layout's functional timing"

# The scan inputs arrive 0.1 ns after the mean clock arrival in shift mode, and the first flop of
# a chain can sit late in the tree. The functional SDC gives them half a period, so their shift
# hold is set here for hold repair to see.
set_input_delay {*}[at_mean_arrival core_clk] -min 0.1 [get_ports scan_in*]
puts "shift_paths: scan inputs held to their shift-mode hold"
