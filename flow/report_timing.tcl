source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set folder $::env(REPORT_DIR)
file mkdir $folder

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $folder/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $folder/hold_fast.txt

# PATH GROUPS
# Worst setup slack into the registers of each part of the trellis loop, and of the other units.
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
set worst [dict create]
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
puts $summary "setup_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
foreach {group pattern} $groups {
    if {![dict exists $pins $group]} continue
    set least 1e30
    foreach pin [dict get $pins $group] {
        set slack [get_property $pin slack_max]
        if {$slack < $least} {
            set least $slack
        }
    }
    puts $summary "setup_${group} [format %.3f $least] ([llength [dict get $pins $group]] register inputs)"
}
close $summary
