`verilator_config
// Each unit uses only some of the shared constants
lint_off -rule UNUSEDPARAM -file "*/gfsk_demod_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/gfsk_demod_tables_pkg.sv"
// The kit's behavioural SRAM models are not ours to clean
lint_off -file "*/sky130_sram_macros/verilog/*"
// Port 0 of the decision store only writes
lint_off -rule PINCONNECTEMPTY -file "*/survivor_memory.sv" -match "*port0_rdata*"
// The kit's cell views are not ours to clean
lint_off -file "*/sky130_fd_sc_hd/verilog/*"
