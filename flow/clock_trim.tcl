# CLOCK TRIM
# The router's extraction, on which the tree was evened out, reads the trunk nets' capacitance 16
# to 23% below sign-off's, so sign-off saw 0.43 ns of skew where the router saw 0.32 ns. Here the
# routed layout's clock arrivals come from sign-off's own extraction of it, and the drivers of the
# latest and earliest leaves, then up to three levels above them, are resized until the skew is
# within the aim. Only buffers and inverters of the tree change, each to another size of its own
# function.
foreach lib $::env(ROUTED_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ROUTED_DONT_USE)
read_spef $::env(ROUTED_TRIM_SPEF)
set block [ord::get_db_block]
set aim $::env(ROUTED_TRIM_SKEW)

# FLOPS AND LEAVES
# Each flop takes the midpoint of its early and late arrival, as the clock-tree check does.
set register_clock_pins {}
foreach pin [all_registers -rise_clock reg_clk -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
set flops {}
set leaves {}
set leaf_cells {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [dict exists $register_clock_pins [get_full_name $pin]]} continue
    lappend flops $pin
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    dict lappend leaves [get_full_name $cell] $pin
    dict set leaf_cells [get_full_name $cell] $cell
}

proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc spread {} {
    set times {}
    foreach pin $::flops {
        lappend times [arrival $pin]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $earliest $latest $mean]
}

proc leaf_range {name} {
    set times {}
    foreach pin [dict get $::leaves $name] {
        lappend times [arrival $pin]
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Other sizes of a cell's own function, among the cells that the flow may use
proc sizes {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|bufinv)_[0-9]+$} $master -> kind]} {
        return {}
    }
    set families [dict get {buf {buf clkbuf} clkbuf {buf clkbuf} inv {inv clkinv} clkinv {inv clkinv} bufinv {bufinv}} $kind]
    set candidates {}
    foreach family $families {
        foreach lib_cell [get_lib_cells */sky130_fd_sc_hd__${family}_*] {
            set name [get_name $lib_cell]
            if {$name eq $master || ![regexp "^sky130_fd_sc_hd__${family}_\[0-9\]+\$" $name]} continue
            if {[get_property $lib_cell dont_use]} continue
            lappend candidates $name
        }
    }
    return [lsort -unique $candidates]
}

# The parent of a cell is the driver of its input net, if that is a buffer or an inverter too.
proc parent {cell} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return {}
    }
    set cell [get_cells -of_objects $driver]
    if {![llength [sizes $cell]]} {
        return {}
    }
    return $cell
}

# Sign-off holds clock pins to a slew limit at tt, which weak leaf drivers broke (buf_1 and
# clkinv_1 gave 479 ps against 150). No size may raise the slew on the nets around the cell
# above the worst that the tree had at ss before the trim.
proc worst_slew {pins} {
    set worst 0
    foreach pin $pins {
        set worst [tcl::mathfunc::max $worst [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    }
    return $worst
}

proc nearby_pins {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        foreach sink [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            lappend pins $sink
        }
    }
    return $pins
}

# Tries every other size of one cell and keeps the one with the least skew, if it gains a
# picosecond or more. The mean breaks ties, so an earlier tree is preferred.
proc try_sizes {cell} {
    set original [get_property $cell ref_name]
    lassign [spread] earliest latest mean
    set best [list [expr {$latest - $earliest}] $mean $original]
    set pins [nearby_pins $cell]
    foreach candidate [sizes $cell] {
        replace_cell $cell $candidate
        if {[worst_slew $pins] > $::slew_limit} continue
        lassign [spread] earliest latest mean
        set skew [expr {$latest - $earliest}]
        if {$skew < [lindex $best 0] - 0.001 || ($skew < [lindex $best 0] + 0.0005 && $mean < [lindex $best 1] - 0.001)} {
            set best [list $skew $mean $candidate]
        }
    }
    replace_cell $cell [lindex $best 2]
    return [expr {[lindex $best 2] ne $original}]
}

# TRIM
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend register_pins $pin
    }
}
set slew_limit [worst_slew $register_pins]
lassign [spread] earliest latest mean
puts [format "clock_trim: start skew %.3f ns, mean %.3f ns, %d flops on %d leaves, clock slew at most %.3f ns" \
    [expr {$latest - $earliest}] $mean [llength $flops] [dict size $leaves] $slew_limit]
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set tried {}
for {set round 1} {$round <= 20} {incr round} {
    lassign [spread] earliest latest mean
    if {$latest - $earliest <= $aim} break

    # The leaves outside the aim at either end, latest first, each with the cells above it
    set outside {}
    dict for {name pins} $leaves {
        lassign [leaf_range $name] low high
        if {$high > $earliest + $aim || $low < $latest - $aim} {
            lappend outside [list [expr {max($high - $earliest - $aim, $latest - $aim - $low)}] $name]
        }
    }
    set changed 0
    foreach entry [lsort -real -decreasing -index 0 $outside] {
        set leaf [dict get $leaf_cells [lindex $entry 1]]
        set cells [list $leaf]
        for {set level 1} {$level <= 3} {incr level} {
            set above [parent [lindex $cells end]]
            if {$above eq {}} break
            lappend cells $above
        }
        foreach cell $cells {
            if {[dict exists $tried [get_full_name $cell]]} continue
            dict set tried [get_full_name $cell] 1
            if {[try_sizes $cell]} {
                puts [format "clock_trim: round %d %s is now %s" $round [get_full_name $cell] [get_property $cell ref_name]]
                incr changed
                break
            }
        }
    }
    if {!$changed} break
}
lassign [spread] earliest latest mean
puts [format "clock_trim: end skew %.3f ns, mean %.3f ns, before routing" [expr {$latest - $earliest}] $mean]

# LEGALISING AND ROUTING
set changed {}
foreach inst [$block getInsts] {
    if {[dict get $start_masters [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
source [file join [file dirname [info script]] route_changed.tcl]
legalise_changed $changed
route_changed clock_trim $changed $::env(ROUTED_WORK)/clock_trim_drc.rpt
write_db $::env(ROUTED_DB)
