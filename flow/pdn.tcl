# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on met1, met4 straps up and met5 straps across. The straps run out to the die edge,
# where the SoC's ring feeds them. The keep-out's obstructions cut every layer of the grid.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 2.4 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The met5 straps cross each SRAM and land on the met4 ring that carries its vccd1 and vssd1.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
