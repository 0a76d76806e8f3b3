# Latches and the clock gate without a test enable have no scan twin. The enable flops are left
# out because their scan twins put a second mux on every path through them.
NO_SCAN_TWIN = sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__edfx*

# Synthesis maps plain flops, which become scan flops after the floorplan.
SCAN_FLOPS = sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# Probe cells reach every layer, and the low-power cells need a second supply.
KIT_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
