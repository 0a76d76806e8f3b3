# CLOCK TRIM
# The router's extraction, on which the tree was evened out, reads the trunk nets' capacitance 16
# to 23% below sign-off's, so sign-off saw 0.43 ns of skew where the router saw 0.32 ns. Here the
# routed layout's clock arrivals come from sign-off's own extraction of it, and the cells above the
# flops that lie outside a window of the aim's width are resized until no size gains. Only buffers,
# inverters and clock gates of the tree change, each to another size of its own function.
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

# FLOPS
# Each flop takes the midpoint of its early and late arrival, as the clock-tree check does. The
# register clock's flops, which lie below a clock gate of the core tree, are held to the same
# window as the core clock's, since both clocks have the same insertion budget.
set register_clock_pins {}
foreach pin [all_registers -rise_clock reg_clk -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
set core_flops {}
set register_flops {}
set flops {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    lappend flops $pin
    if {[dict exists $register_clock_pins [get_full_name $pin]]} {
        lappend register_flops $pin
    } else {
        lappend core_flops $pin
    }
}

proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc spread {pins} {
    set times {}
    foreach pin $pins {
        lappend times [arrival $pin]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $earliest $latest $mean]
}

# TREE CELLS
# Other sizes of a cell's own function, among the cells that the flow may use. The kit's inverters
# of every family invert alike, and its clock buffers and buffers buffer alike.
proc sizes {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|bufinv|sdlclkp)_[0-9]+$} $master -> kind]} {
        return {}
    }
    set families [dict get {buf {buf clkbuf} clkbuf {buf clkbuf} inv {inv clkinv bufinv} clkinv {inv clkinv bufinv}
        bufinv {inv clkinv bufinv} sdlclkp {sdlclkp}} $kind]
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

# The clock input of a tree cell: a clock gate's CLK, or a buffer's or an inverter's one input
proc clock_input {cell} {
    if {[string match *sdlclkp* [get_property $cell ref_name]]} {
        return [get_pins -of_objects $cell -filter "name == CLK"]
    }
    return [get_pins -of_objects $cell -filter "direction == input"]
}

# The parent of a tree cell is the driver of its clock input's net, if that is a tree cell too.
proc parent {cell} {
    set input [clock_input $cell]
    if {[llength $input] != 1} {
        return {}
    }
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

# Each tree cell's flops, gathered by climbing from every flop to the root. Resizing a cell moves
# the flops below it and, through its input load, those below its parent, so a size is judged on
# the flops below the parent alone.
set below {}
set cell_of {}
set leaf_of {}
foreach pin $flops {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![llength [sizes $cell]]} continue
    dict set leaf_of [get_full_name $pin] $cell
    set depth 0
    while {$cell ne {} && $depth < 40} {
        set name [get_full_name $cell]
        dict lappend below $name $pin
        dict set cell_of $name $cell
        set cell [parent $cell]
        incr depth
    }
}

proc judged_flops {cell} {
    set above [parent $cell]
    set name [get_full_name [expr {$above eq {} ? $cell : $above}]]
    return [dict get $::below $name]
}

# The window is the aim's width, placed where the core clock's flops lie outside it by the least
# time in sum. The cost of a set of flops is their
# summed time outside the window; the sum of their arrivals breaks ties, so an earlier tree wins.
proc cost {pins} {
    set outside 0.0
    set sum 0.0
    foreach pin $pins {
        set time [arrival $pin]
        set sum [expr {$sum + $time}]
        if {$time > $::window_high} {
            set outside [expr {$outside + $time - $::window_high}]
        } elseif {$time < $::window_low} {
            set outside [expr {$outside + $::window_low - $time}]
        }
    }
    return [list $outside $sum]
}

proc place_window {pins aim} {
    set times {}
    foreach pin $pins {
        lappend times [arrival $pin]
    }
    set times [lsort -real $times]
    set count [llength $times]
    # prefix(i) is the sum of the i earliest arrivals.
    set prefix [list 0.0]
    foreach time $times {
        lappend prefix [expr {[lindex $prefix end] + $time}]
    }
    set total [lindex $prefix end]
    set best {}
    set first_late 0
    set index 0
    foreach low $times {
        set high [expr {$low + $aim}]
        while {$first_late < $count && [lindex $times $first_late] <= $high} {
            incr first_late
        }
        set early [expr {$index * $low - [lindex $prefix $index]}]
        set late [expr {$total - [lindex $prefix $first_late] - ($count - $first_late) * $high}]
        if {$best eq {} || $early + $late < [lindex $best 0]} {
            set best [list [expr {$early + $late}] $low]
        }
        incr index
    }
    return [lindex $best 1]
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

# Tries every other size of one cell and keeps the one of least cost, if it gains a picosecond or
# more outside the window, or half a picosecond of mean arrival over the judged flops at equal cost.
proc try_sizes {cell} {
    set original [get_property $cell ref_name]
    set judged [judged_flops $cell]
    set count [llength $judged]
    lassign [cost $judged] outside sum
    set best [list $outside $sum $original]
    set pins [nearby_pins $cell]
    foreach candidate [sizes $cell] {
        replace_cell $cell $candidate
        if {[worst_slew $pins] > $::slew_limit} continue
        lassign [cost $judged] outside sum
        if {$outside < [lindex $best 0] - 0.001 ||
            ($outside < [lindex $best 0] + 0.0005 && $sum < [lindex $best 1] - 0.0005 * $count)} {
            set best [list $outside $sum $candidate]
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
set window_low [place_window $core_flops $aim]
set window_high [expr {$window_low + $aim}]

proc report {label} {
    lassign [spread $::core_flops] earliest latest mean
    set line [format "clock_trim: %s core skew %.3f ns, mean %.3f ns" $label [expr {$latest - $earliest}] $mean]
    if {[llength $::register_flops]} {
        lassign [spread $::register_flops] earliest latest mean
        append line [format ", register clock skew %.3f ns, mean %.3f ns" [expr {$latest - $earliest}] $mean]
    }
    puts $line
}
puts [format "clock_trim: %d flops below %d tree cells, window %.3f to %.3f ns, clock slew at most %.3f ns" \
    [llength $flops] [dict size $below] $window_low $window_high $slew_limit]
report start
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
for {set round 1} {$round <= 20} {incr round} {
    # The leaves whose flops lie outside the window, by their summed time outside, each with up to
    # five cells above it
    set outside {}
    foreach pin $flops {
        set time [arrival $pin]
        set amount [expr {max($time - $window_high, $window_low - $time)}]
        if {$amount <= 0 || ![dict exists $leaf_of [get_full_name $pin]]} continue
        set leaf [get_full_name [dict get $leaf_of [get_full_name $pin]]]
        if {[dict exists $outside $leaf]} {
            set amount [expr {[dict get $outside $leaf] + $amount}]
        }
        dict set outside $leaf $amount
    }
    if {![dict size $outside]} break
    set order {}
    dict for {name amount} $outside {
        lappend order [list $amount $name]
    }
    set tried {}
    set changed 0
    foreach entry [lsort -real -decreasing -index 0 $order] {
        set cells [list [dict get $cell_of [lindex $entry 1]]]
        for {set level 1} {$level <= 5} {incr level} {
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
    report "round $round"
    if {!$changed} break
}
report "end, before routing,"

# LEGALISING AND ROUTING
set changed {}
foreach inst [$block getInsts] {
    if {[dict get $start_masters [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
source [file join [file dirname [info script]] route_changed.tcl]

# KEEP-OUT EDGE
# Cells that abut the keep-out's east edge can have met1 pins that the router can't reach beside
# its obstructions (two spacing markers on run 37's derivative). They are moved two sites east or
# more, with a placement blockage along the edge while they are legalised.
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    if {$keepout eq {} || $area > [lindex $keepout 0]} {
        set keepout [list $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lassign $keepout - keep_x0 keep_y0 keep_x1 keep_y1
set edge_width [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set edge_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    if {[$box xMin] < $keep_x1 + $edge_width && [$box xMax] > $keep_x1 && [$box yMax] > $keep_y0 && [$box yMin] < $keep_y1} {
        lappend edge_cells $inst
        $inst setLocation [expr {$keep_x1 + $edge_width}] [lindex [$inst getLocation] 1]
    }
}
set strip [odb::dbBlockage_create $block $keep_x1 $keep_y0 [expr {$keep_x1 + $edge_width}] $keep_y1]
set changed [lsort -unique [concat $changed $edge_cells]]
legalise_changed $changed
foreach inst $edge_cells {
    if {[[$inst getBBox] xMin] < $keep_x1 + $edge_width} {
        error "clock_trim: [$inst getName] still abuts the keep-out"
    }
}
odb::dbBlockage_destroy $strip
puts "clock_trim: [llength $edge_cells] cells moved off the keep-out's edge"
route_changed clock_trim $changed $::env(ROUTED_WORK)/clock_trim_drc.rpt

# ANTENNAS
# Nets routed again by the routed steps are not checked for antennas by the router, and two of them
# broke the met3 ratio on run 37's derivative (494 and 467 against 400). Metal bridges mend them on
# the detailed routes, and the router then cleans up round the bridges.
set violations [check_antennas]
puts "clock_trim: $violations antenna violations after routing"
if {$violations > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $::env(ROUTED_WORK)/clock_trim_drc.rpt
    set violations [check_antennas -report_file $::env(ROUTED_WORK)/clock_trim_antennas.rpt]
    puts "clock_trim: $violations antenna violations after the bridges"
    if {$violations > 0} {
        error "clock_trim: $violations antenna violations left"
    }
}
write_db $::env(ROUTED_DB)
