# CLOCKS
create_clock -name core_clk -period 12.5 [get_ports clk]

# The register clock is one core high phase in every two periods, so its falling
# edge is at 6.25 ns and not at 12.5 ns as a plain divide by 2 would give. The gate is
# found among all clock gates because synthesis names it by hierarchy and the layout flat.
set register_clock_gate {}
foreach pin [get_pins -hierarchical */GCLK] {
    if {[string match *u_reg_clock_gate* [get_full_name $pin]]} {
        lappend register_clock_gate $pin
    }
}
create_generated_clock -name reg_clk -source [get_ports clk] -master_clock core_clk \
    -edges {1 2 5} $register_clock_gate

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
# Test mode is low in functional operation
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]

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

# CORE CLOCK PORTS
set core_outside [at_mean_arrival core_clk]

# I/Q from the front end
set_input_delay {*}$core_outside -max 5.0 [get_ports {iq_*}]
set_input_delay {*}$core_outside -min 0.1 [get_ports {iq_*}]

# Bit streams to the link layer
set bit_inputs [get_ports -filter "direction == input" bit_*]
set bit_outputs [get_ports -filter "direction == output" bit_*]
set_input_delay {*}$core_outside -max 6.25 $bit_inputs
set_input_delay {*}$core_outside -min 0.1 $bit_inputs
set_output_delay {*}$core_outside -max 6.25 $bit_outputs
set_output_delay {*}$core_outside -min 0.0 $bit_outputs

# Register clock strobe from the clock controller
set_input_delay {*}$core_outside -max 5.0 [get_ports reg_clk_en]
set_input_delay {*}$core_outside -min 0.1 [get_ports reg_clk_en]

# Test controls, static in this mode
set_input_delay {*}$core_outside -max 6.25 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -min 6.25 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core_outside -max 6.25 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# REGISTER CLOCK PORTS
set register_outside [at_mean_arrival reg_clk]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$register_outside -max 12.5 $axi_inputs
set_input_delay {*}$register_outside -min 0.1 $axi_inputs
set_output_delay {*}$register_outside -max 12.5 $axi_outputs
set_output_delay {*}$register_outside -min 0.0 $axi_outputs

# RESETS
# Both resets are asynchronous at the port and reach only their synchronizers. Both are
# given on the core clock, which has no source latency. On the register clock the input
# arrival would carry that generated clock's source latency (the core tree down to its gate),
# which -ignore_clock_latency below does not remove, and the bound would no longer be a wire.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_input_delay -clock core_clk 0.0 [get_ports reg_rst_n]

# The core reset is asynchronous, so its wire to the synchronizer is bounded instead of clocked.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# The core reset has no hold check, as its synchronizer releases it.
set_false_path -hold -from [get_ports rst_n]

# The register reset is asynchronous, so its wire to the synchronizer is bounded instead of clocked.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports reg_rst_n]
# The register reset has no hold check, as its synchronizer releases it.
set_false_path -hold -from [get_ports reg_rst_n]
