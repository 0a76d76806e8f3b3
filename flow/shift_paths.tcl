# The layout times the stitched shift paths on the core clock as well, so that hold repair
# covers them with the functional paths. Scan enable is set free after the functional SDC is
# read, and the flow's own constraints for the later stages keep it free. Sign-off and the
# hand-off read the functional SDC, which holds it low.
unset_case_analysis [get_ports scan_en]
puts "shift_paths: scan_en is free in the layout's functional timing"
