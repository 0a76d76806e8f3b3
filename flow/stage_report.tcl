source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set folder $::env(REPORT_DIR)
file mkdir $folder

# PARASITICS
# Routed stages are extracted with the platform's rules, the others estimated.
switch $::env(REPORT_PARASITICS) {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    extracted {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $folder/extracted.spef
        read_spef $folder/extracted.spef
    }
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $folder/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $folder/hold_fast.txt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $folder/hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt

# PATH GROUPS
set groups {
    acs           *u_trellis.u_acs.*
    rotator       *u_trellis.g_rotator*
    phase_update  *u_trellis.u_phase_update.*
    sine_table    *u_trellis.g_table*
    trellis_other *u_trellis.*
    interpolator  *u_farrow_interpolator.*
    matched       *u_matched_filter_bank.*
    correlator    *u_preamble_correlator.*
    survivor      *u_survivor_memory.*
    registers     u_register_file.*
}
set pins [dict create]
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    foreach {group pattern} $groups {
        if {[string match $pattern $name]} {
            dict lappend pins $group $pin
            break
        }
    }
}

set summary [open $folder/summary.txt w]
foreach corner {slow fast} {
    puts $summary "setup_wns_$corner [format %.3f [worst_slack -max -scene $corner]]"
    puts $summary "setup_tns_$corner [format %.3f [total_negative_slack -max -scene $corner]]"
    puts $summary "hold_wns_$corner [format %.3f [worst_slack -min -scene $corner]]"
    puts $summary "hold_tns_$corner [format %.3f [total_negative_slack -min -scene $corner]]"
}
foreach {group pattern} $groups {
    if {![dict exists $pins $group]} continue
    set least 1e30
    foreach pin [dict get $pins $group] {
        set least [expr {min($least, [get_property $pin slack_max])}]
    }
    puts $summary "setup_${group} [format %.3f $least] ([llength [dict get $pins $group]] register inputs)"
}

# CLOCK ARRIVAL
# The mean latency at the rising-edge flops, against the SRAMs' clock pins and the clock gates.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}
foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    puts $summary "clock_flops_mean_$corner [format %.3f $mean]"
    foreach {label patterns} {sram_clock {*/clk0 */clk1} clock_gate */GCLK} {
        set times {}
        foreach pin [get_pins -hierarchical $patterns] {
            if {$label eq "clock_gate"} {
                set pin [get_pins -of_objects [$pin instance] -filter "direction == input && is_clock"]
            }
            set time [pin_arrival [lindex $pin 0] $corner]
            if {$time ne ""} {
                lappend times [expr {$time - $mean}]
            }
        }
        if {[llength $times] > 0} {
            puts $summary "${label}_minus_flops_$corner [format %.3f [tcl::mathfunc::min {*}$times]] to [format %.3f [tcl::mathfunc::max {*}$times]] ([llength $times] pins)"
        }
    }
}
close $summary
