# LIBRARIES
# The slow corner comes first, since it sets the units, and the macros' views last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
read_rtl -top $::env(SYNTH_TOP) -unit_per_file -ignore_assertions $::env(SYNTH_RTL)

# SETTINGS
# Registers keep their names and are never joined, so the RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# For a count by unit, units stay kept while logic is optimised across them, so every cell
# carries its unit's path. The flow's netlist is built flat, which its timing and the hints of
# the inner stages both need.
if {$::env(SYNTH_UNITS)} {
    set_keep_hierarchy -all -across
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# TRELLIS LOOP MARGIN
# The late kit update's wire capacitance slows the wide trellis datapaths most, so synthesis keeps
# 0.5 ns of margin on the registers of the add-compare-select, rotators and phase update.
# Kept units name their cells by path, so the count by unit finds the same registers there, one
# level deeper in a level that wraps the block.
set loop_patterns {{*u_trellis.u_acs.*} {*u_trellis.g_rotator*} {*u_trellis.u_phase_update.*}}
if {$::env(SYNTH_UNITS)} {
    set loop_patterns {
        {*/u_trellis/u_acs/* */*/u_trellis/u_acs/*}
        {*/u_trellis/g_rotator*/* */*/u_trellis/g_rotator*/*}
        {*/u_trellis/u_phase_update/* */*/u_trellis/u_phase_update/*}
    }
}
foreach patterns $loop_patterns {
    set cells {}
    foreach pattern $patterns {
        lappend cells {*}[get_cells -quiet $pattern]
    }
    set_path_margin -to $cells 0.5
}

# BUILD
synthesize -effort high -stages $::env(SYNTH_STAGES)

# REPORTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 5 > $reports/paths.txt
write_register_record -flat $reports/registers.tsv

write_netlist -flat -paths $::env(SYNTH_NETLIST)
