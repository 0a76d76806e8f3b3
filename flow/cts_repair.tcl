# PORT BUFFERS
# Repair keeps no buffer on a port under case analysis (test_mode), and placement repair left a
# few data inputs with logic on the port's net. Such an input, other than the clock, gets a
# buffer of its own, so every port that switches meets a buffer first.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] eq "clk"} continue
    set net [get_nets -of_objects $port]
    set logic 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [get_property [get_cells -of_objects $load] ref_name]]} {
            incr logic
        }
    }
    if {$logic > 0} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -buffer_name port_buffer -net_name port_net
        incr port_buffers
    }
}
puts "cts_repair: $port_buffers input ports buffered"

# PORT BUDGETS
# The SDC counts port delays from the mean clock arrival at the registers, which exists only
# once the tree is built, so it is read again here before any repair.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
source $::env(FLOW_DIR)/shift_paths.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Repair leaves a net that case analysis holds constant as it is, but sign-off still judges its
# slew, so test_mode is set free while slew and load are repaired. Its net runs to every clock
# gate across the die.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# The add-compare-select, rotator and phase-update registers keep 0.4 ns of setup slack for the
# wire capacitance rise of the kit update. A setup uncertainty 0.4 ns above the SDC's on their
# clock pins makes repair aim at that margin, and is taken off before the constraints are written.
set loop_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *u_trellis.u_acs.* $name] || [string match *u_trellis.g_rotator* $name] ||
        [string match *u_trellis.u_phase_update.* $name]} {
        lappend loop_clock_pins $pin
    }
}
set_clock_uncertainty -setup 0.7 $loop_clock_pins
repair_timing_helper
unset_clock_uncertainty -setup $loop_clock_pins
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
