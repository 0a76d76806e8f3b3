`verilator_config
// The shared package serves every unit
lint_off -rule UNUSEDPARAM -file "*/gfsk_demod_pkg.sv"

// Each reset port feeds both its asynchronous-release synchronizer and a
// fully synchronous copy, and the loader gates its register-side flops with
// the core reset as data.
lint_off -rule SYNCASYNCNET -file "*/gfsk_demod.sv"
