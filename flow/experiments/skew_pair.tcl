foreach lib $::env(PAIR_LIBS) {
    read_liberty $lib
}
read_db $::env(PAIR_DB)
set ::clock_tree_built 1
read_sdc $::env(PAIR_SDC)
set_propagated_clock [all_clocks]
if {$::env(PAIR_SPEF) eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} elseif {$::env(PAIR_SPEF) eq "global"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(PAIR_ROUTE_SETUP)
    global_route
    estimate_parasitics -global_routing
} else {
    read_spef $::env(PAIR_SPEF)
}

# ARRIVALS
# Midpoint of the early and late rising arrival, as the clock-tree check takes it
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set flops {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend flops [list [get_full_name $pin] [arrival $pin]]
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
puts [format "skew_pair: %d flops, earliest %.3f, latest %.3f, skew %.3f ns" $count \
    [lindex $flops 0 1] [lindex $flops end 1] [expr {[lindex $flops end 1] - [lindex $flops 0 1]}]]

# CLOCK PATH OF A FLOP
# One line a stage from the flop back to the clock port: the net, its driver, the arrival and
# slew at the stage's sink pin and the net's load.
proc clock_path {name label} {
    set pin [get_pins $name]
    set stages {}
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            lappend stages [list $net port $pin]
            break
        }
        lappend stages [list $net $driver $pin]
        set cell [get_cells -of_objects $driver]
        set input ""
        foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $candidate]} {
                set input $candidate
            }
        }
        if {$input eq ""} break
        set pin $input
    }
    foreach stage [lreverse $stages] {
        lassign $stage net driver pin
        set master port
        if {$driver ne "port"} {
            set master [string map {sky130_fd_sc_hd__ {}} [get_property [get_cells -of_objects $driver] ref_name]]
        }
        set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        puts [format "skew_pair: %-8s net %-60s driver %-14s fanout %4d  sink arrival %.3f slew %.3f" \
            $label [get_full_name $net] $master $fanout [arrival $pin] [get_property $pin slew_max_rise]]
    }
}

# The pair of another run can be given, so that both parasitics are read on the same two flops.
set pair [list [lindex $flops 0 0] [lindex $flops end 0]]
if {[info exists ::env(PAIR_FLOPS)]} {
    set pair $::env(PAIR_FLOPS)
}
puts "skew_pair: pair $pair"
clock_path [lindex $pair 0] earliest
clock_path [lindex $pair 1] latest
