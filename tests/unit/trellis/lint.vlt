`verilator_config
lint_off -rule UNUSEDPARAM -file "*/rtl/*_pkg.sv"
