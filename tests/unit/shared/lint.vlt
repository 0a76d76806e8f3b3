`verilator_config
// The shared package serves every unit
lint_off -rule UNUSEDPARAM -file "*/gfsk_demod_pkg.sv"

// The kit's SRAM model is linted only for its ports
lint_off -file "*/sky130_sram_2kbyte_1rw1r_32x512_8.v"

// The flops that the register file samples take the core reset as data, so
// that they change only on clock edges.
lint_off -rule SYNCASYNCNET -file "*/gfsk_demod.sv"
lint_off -rule SYNCASYNCNET -file "*/core_registers.sv"
lint_off -rule SYNCASYNCNET -file "*/coefficient_loader.sv"
