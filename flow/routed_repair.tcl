# ROUTED REPAIR
# Detours in crowded wires leave a few routed nets over the slew and load limits, among them the
# test-mode net that runs to every clock gate, and a few setup ends short. Both are repaired here
# on the routed layout's extracted parasitics, each corner with the rules of its own RC. Only the
# nets of new or resized cells are routed again, and cells that stand keep their places.
define_corners slow fast
foreach lib $::env(ROUTED_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ROUTED_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]
source $::env(ROUTED_LAYER_RC)
set_dont_use $::env(ROUTED_DONT_USE)
set block [ord::get_db_block]
set work $::env(ROUTED_WORK)

proc extract_corners {label} {
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} [list slow $::env(ROUTED_RULES_MAX) fast $::env(ROUTED_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::work/${label}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::work/${label}_$corner.spef
    }
}

proc report_state {label} {
    unset_case_analysis [get_ports test_mode]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set_case_analysis 0 [get_ports test_mode]
    puts [format "routed_repair: %s setup %.3f ns, hold %.3f ns, %d slew and load violations" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
        [regexp -all {VIOLATED} $text]]
}

extract_corners start
report_state start

# REPAIR
# Test mode is set free while slew and load are repaired, since sign-off judges its net too.
# Hold is left as the tree stage left it, because hold repair here added over a thousand cells,
# whose routing cost 1.1 ns of setup.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
if {[sta::worst_slack_cmd max] < 0.02e-9} {
    repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
source [file join [file dirname [info script]] route_changed.tcl]
legalise_changed $changed
route_changed routed_repair $changed $work/routed_repair_drc.rpt
write_db $::env(ROUTED_DB)

extract_corners final
report_state final
