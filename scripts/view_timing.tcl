# The timer exits with 0 after an error in a script, so every error ends the session with 1 here.
if {[catch {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $::env(VIEW_DESIGN)
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(VIEW_SDC)

    # Sign-off times on-chip variation with recovery, removal and clock gating checks, and its
    # worst slack also counts the checks at the output ports.
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            puts "view_timing: clock [get_name $clock] [get_property $clock period]"
        }
    }
    puts "view_timing: setup [format %.6f [worst_slack -max]]"
    puts "view_timing: hold [format %.6f [worst_slack -min]]"

    # WORST PATHS
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4 > setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4 > hold.rpt
} message]} {
    puts "view_timing: error $message"
    exit 1
}
puts "view_timing: done"
