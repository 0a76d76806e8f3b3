# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CORNER DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, which also stands in at the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# MODE
# Shift opens every clock gate, bypasses the reset synchronizers and selects the scan data
# of every flop. Both resets are held inactive while a pattern is shifted.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# DESIGN RULES
# The SRAM views set a 0.04 ns slew limit on address and mask pins that no cell meets.
set_max_transition 1.0 [current_design]

# PORT DRIVERS AND LOADS
set data_inputs [get_ports -filter "direction == input" {iq_* bit_* axi_* rst_n reg_rst_n reg_clk_en test_mode scan_*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_load 0.050 [get_ports -filter "direction == output" bit_*]
set_load 0.020 [get_ports -filter "direction == output" axi_*]
set_load 0.020 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# The tester drives and samples the chains a quarter period from the shift edge.
set shift_outside [at_mean_arrival scan_clk]
set_input_delay {*}$shift_outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$shift_outside -min 0.1 [get_ports scan_in*]
set_output_delay {*}$shift_outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift_outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# They still reach the SRAM pins and the clock gate enables while a pattern is shifted.
set other_inputs [get_ports -filter "direction == input" {iq_* bit_* axi_* reg_clk_en}]
set other_outputs [get_ports -filter "direction == output" {bit_* axi_*}]
set_input_delay {*}$shift_outside -max 10.0 $other_inputs
set_input_delay {*}$shift_outside -min 0.1 $other_inputs
set_output_delay {*}$shift_outside -max 10.0 $other_outputs
set_output_delay {*}$shift_outside -min 0.0 $other_outputs
