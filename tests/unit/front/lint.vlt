`verilator_config
// Each unit uses only some of the generated constants
lint_off -rule UNUSEDPARAM -file "*/gfsk_demod_tables_pkg.sv"
// The kit's behavioural SRAM model is not ours to clean
lint_off -file "*/sky130_sram_macros/verilog/*"
