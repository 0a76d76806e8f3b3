set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SETTINGS
global stop_level tap_load leaf_size leaf_span leaf_load slew_limit match_cell node_cell node_pin_cap
global block db tree_nets trunk_cell tap_size driver_load wire_cap clock_net depth levels trunk_buffers
set leaf_size $::env(LEAF_SIZE)         ;# flops behind one leaf cell
set leaf_span $::env(LEAF_SPAN)         ;# um, half perimeter of a leaf group
set leaf_load $::env(LEAF_LOAD)         ;# fF on a leaf cell
set slew_limit $::env(SLEW_LIMIT)       ;# ns at ss on the flops, for balancing
set tap_size $::env(TAP_SIZE)           ;# leaf cells in one tap region
set driver_load $::env(DRIVER_LOAD)     ;# fF on a trunk driver
set tap_load $::env(TAP_LOAD)           ;# fF on a tap driver
set stop_level $::env(STOP_LEVEL)       ;# levels above it are left to the builder
set wire_cap 0.2                        ;# fF/um
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set node_cell $::env(NODE_CELL)
set node_pin_cap $::env(NODE_PIN_CAP)
set match_cell $::env(MATCH_CELL)

set block [ord::get_db_block]
set tree_nets {}
set db [ord::get_db]
proc master {name} { return [$::db findMaster $name] }

# Balanced bisection by location: a group holds at most size points and spans at most span um.
proc split_group {points size span {max_load 1e9}} {
    set count [llength $points]
    if {$count < 2} { return [list $points] }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
    set tall [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$count <= $size && $wide + $tall <= $span &&
        ($max_load >= 1e9 || [load [centre $points] $points 2] <= $max_load)} { return [list $points] }
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $points]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set first [expr {max(1, ($count * ($groups / 2) + $groups / 2) / $groups)}]
    return [concat [split_group [lrange $sorted 0 [expr {$first - 1}]] $size $span $max_load] \
                   [split_group [lrange $sorted $first end] $size $span $max_load]]
}

proc centre {points} {
    set x 0; set y 0
    foreach p $points { set x [expr {$x + [lindex $p 1]}]; set y [expr {$y + [lindex $p 2]}] }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc point {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $iterm $x $y]
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend pins $iterm } }
    return $pins
}

# A new cell at a location, its input on one net and its output on a new net that takes the points.
proc add_cell {master_name name input_pin input_net output_pin points location} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    [$inst findITerm $input_pin] connect $input_net
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    lappend ::tree_nets $name
    [$inst findITerm $output_pin] connect $net
    foreach p $points { [lindex $p 0] disconnect; [lindex $p 0] connect $net }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Load of a driver at location: the spanning tree's wire and 8 fF a pin.
proc load {location points {pin_cap 8}} {
    set xs [list [lindex $location 0]]
    set ys [list [lindex $location 1]]
    foreach p $points { lappend xs [lindex $p 1]; lappend ys [lindex $p 2] }
    set count [llength $xs]
    set best [lrepeat $count 1e18]
    set done [lrepeat $count 0]
    lset best 0 0
    set length 0
    for {set step 0} {$step < $count} {incr step} {
        set next -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && ($next < 0 || [lindex $best $i] < [lindex $best $next])} { set next $i }
        }
        lset done $next 1
        set length [expr {$length + [lindex $best $next]}]
        set x [lindex $xs $next]; set y [lindex $ys $next]
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i]} continue
            set d [expr {abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y)}]
            if {$d < [lindex $best $i]} { lset best $i $d }
        }
    }
    return [expr {$length / 1000.0 * $::wire_cap + $pin_cap * [llength $points]}]
}

# LEAF CELLS
# Each gate is copied so that every copy drives one compact group of flops.
set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
    set groups [split_group [lmap iterm [loads [[$gate findITerm GCLK] getNet]] {point $iterm}] $leaf_size $leaf_span $leaf_load]
    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        set copy [add_cell [[$gate getMaster] getName] "[$gate getName]_leaf$number" CLK [[$gate findITerm CLK] getNet] \
            GCLK $group [centre $group]]
        foreach pin {GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        incr copies
    }
    $gate setLocation {*}[centre [lindex $groups 0]]
}

# Flops on the free clock get a buffer whose delay matches a gate's, in groups as the gated flops.
set clock_net [$block findNet clk]
set free {}
foreach iterm [loads $clock_net] {
    if {![string match sky130_fd_sc_hd__sdlclkp* [[[$iterm getInst] getMaster] getName]]} { lappend free [point $iterm] }
}
set macros {}
set flops {}
foreach p $free {
    if {[[[[lindex $p 0] getInst] getMaster] isBlock]} { lappend macros [list $p] } else { lappend flops $p }
}
set number 0
foreach group [concat $macros [split_group $flops $leaf_size $leaf_span $leaf_load]] {
    add_cell $match_cell "clock_leaf_[incr number]" A $clock_net X $group [centre $group]
}
puts "clock_tree: [llength $gates] gates, $copies copies, $number free leaf buffers for [llength $free] free sinks"

# TRUNK
# A node drives its four quarters down to the tap level, where each region holds about
# tap_size leaf cells.
set trunk_buffers 0
set levels 0
proc build {points level} {
    set ::levels [expr {max($::levels, $level + 1)}]
    if {$level == $::depth} {
        set children [list $points]
    } else {
        set children {}
        foreach half [split_group $points [expr {([llength $points] + 1) / 2}] 1e9] {
            lappend children {*}[split_group $half [expr {([llength $half] + 1) / 2}] 1e9]
        }
    }
    set location [centre $points]
    set inputs {}
    if {[llength $children] == 1} {
        set groups [list $points]
    } else {
        set groups {}
        foreach child $children { lappend groups [build $child [expr {$level + 1}]] }
    }
    # above the stop level the builder makes the tree
    if {$level < $::stop_level} { return [concat {*}$groups] }
    # A tap's leaf cells are shared evenly among as many drivers as keep each driver's spanning
    # tree and pins within driver_load. A node's children (each a few drivers at one place) are
    # packed whole, so that one wire runs to each child.
    set inputs [concat {*}$groups]
    if {[llength $children] == 1} {
        set count [expr {max(1, int(ceil([load $location $inputs] / $::tap_load)))}]
        while 1 {
            set drivers [split_group $inputs [expr {([llength $inputs] + $count - 1) / $count}] 1e9]
            set heaviest 0
            foreach d $drivers { set heaviest [expr {max($heaviest, [load $location $d])}] }
            if {$heaviest <= $::tap_load || $count >= [llength $inputs]} break
            incr count
        }
    } else {
        set drivers {}
        set current {}
        foreach g $groups {
            # a child too heavy for one driver is shared by several, each with its own wire
            set pieces [list $g]
            set whole [load $location $g $::node_pin_cap]
            if {$whole > $::driver_load && [llength $g] > 1} {
                set share [expr {min([llength $g], int(ceil($whole / $::driver_load)))}]
                set pieces [split_group $g [expr {([llength $g] + $share - 1) / $share}] 1e9]
                if {[llength $current] > 0} { lappend drivers $current; set current {} }
                foreach piece $pieces { lappend drivers $piece }
                continue
            }
            if {[llength $current] > 0 && [load $location [concat $current $g] $::node_pin_cap] > $::driver_load} {
                lappend drivers $current
                set current {}
            }
            set current [concat $current $g]
        }
        if {[llength $current] > 0} { lappend drivers $current }
    }
    set result {}
    foreach d $drivers {
        if {$level < $::depth} {
            set inst [add_cell $::node_cell "clock_trunk_${level}_[incr ::trunk_buffers]" A $::clock_net [expr {[string match *inv* $::node_cell] ? "Y" : "X"}] $d $location]
        } else {
            set inst [add_cell $::trunk_cell "clock_trunk_${level}_[incr ::trunk_buffers]" A $::clock_net X $d $location]
        }
        lappend result [list [$inst findITerm A] {*}$location]
    }
    return $result
}
set leaves [lmap iterm [loads $clock_net] {point $iterm}]
set depth [expr {int(ceil(log(double([llength $leaves]) / $tap_size) / log(4)))}]
set tops [build $leaves 0]

# ROOT
# One buffer next to the clock pin drives the trunk's top drivers.
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [$pin getBBox]
puts "clock_tree: pin at [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}], top drivers at [lrange [lindex $tops 0] 1 2]"
if {$::env(ROOT)} {
set root_cell [expr {$depth % 2 ? $node_cell : $trunk_cell}]
set root_pin [expr {[string match *inv* $root_cell] ? "Y" : "X"}]
set root [add_cell $root_cell clock_root A $clock_net $root_pin $tops \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
} else {
    foreach p $tops { [lindex $p 0] disconnect; [lindex $p 0] connect $clock_net }
}
puts "clock_tree: $trunk_buffers trunk buffers in $levels levels, [llength $tops] at the top"
global_connect
detailed_placement


if {$::env(BALANCE)} {
# BALANCE
# With the tree placed, each tap and then each leaf cell takes the size that brings its output
# nearest the target arrival at ss: the early ones are slowed, the late ones sped up.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc out_arrival {inst} {
    return [get_property [get_pins -of_objects $inst -filter "direction == output"] arrival_max_rise]
}
proc out_slew {inst} {
    set slew 0
    set out [get_pins -of_objects $inst -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return $slew
}
proc balance {insts sizes target {slew_limit 1e9}} {
    set changed 0
    foreach inst $insts {
        set cell [get_property $inst ref_name]
        set best $cell
        set error [expr {abs([out_arrival $inst] - $target)}]
        foreach size $sizes {
            if {$size eq $cell} continue
            replace_cell $inst $size
            set e [expr {abs([out_arrival $inst] - $target)}]
            if {$e < $error - 0.005 && [out_slew $inst] <= $slew_limit} { set best $size; set error $e }
        }
        replace_cell $inst $best
        if {$best ne $cell} { incr changed }
    }
    return $changed
}
proc quantile {values share} {
    set values [lsort -real $values]
    return [lindex $values [expr {int($share * ([llength $values] - 1))}]]
}
# Trunk levels below the top, from the top down: a late driver shares its loads with a new
# driver beside the second half of them, and an early one is made smaller.
proc split_driver {inst level} {
    set odb_inst [$::block findInst [get_full_name $inst]]
    set net [[$odb_inst findITerm X] getNet]
    set points [lmap iterm [loads $net] {point $iterm}]
    if {[llength $points] < 2} { return 0 }
    set halves [split_group $points [expr {([llength $points] + 1) / 2}] 1e9]
    set half [lindex $halves 1]
    add_cell [[$odb_inst getMaster] getName] "clock_trunk_${level}_[incr ::trunk_buffers]" A \
        [[$odb_inst findITerm A] getNet] X $half [centre $half]
    return 1
}
for {set level [expr {max(1, $depth - 1)}]} {$level <= $depth} {incr level} {
    set cells [get_cells clock_trunk_${level}_*]
    set target [quantile [lmap inst $cells {out_arrival $inst}] 0.5]
    set split 0
    foreach inst $cells {
        if {[out_arrival $inst] > $target + $::env(SPLIT_MARGIN)} { incr split [split_driver $inst $level] }
    }
    estimate_parasitics -placement
    set cells [get_cells clock_trunk_${level}_*]
    set changed [balance $cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} $target]
    puts "clock_tree: level $level, $split late drivers split, $changed early ones resized towards [format %.3f $target] ns"
}

# Leaf cells: the late ones take their largest size, the early ones a smaller size or, if
# earlier by more than a delay cell's own delay, a delay cell in front.
set gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set free_sizes {sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1}
set gate_cells [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
set free_cells [get_cells clock_leaf_*]
set leaf_target [quantile [lmap inst [concat $gate_cells $free_cells] {out_arrival $inst}] $::env(LEAF_SHARE)]
set padded 0
set pads {}
foreach inst [concat $gate_cells $free_cells] {
    if {[out_arrival $inst] < $leaf_target - $::env(PAD_MIN)} {
        set odb_inst [$block findInst [get_full_name $inst]]
        set input [expr {[string match *sdlclkp* [[$odb_inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$odb_inst findITerm $input]
        set pad [add_cell [lindex $delay_cells 0] "clock_pad_[incr padded]" A [$iterm getNet] X \
            [list [point $iterm]] [$odb_inst getLocation]]
        lappend pads [list $inst [get_cells [$pad getName]]]
    }
}
estimate_parasitics -placement
set changed 0
foreach pair $pads {
    lassign $pair inst pad
    set best [lindex $delay_cells 0]
    set error [expr {abs([out_arrival $inst] - $leaf_target)}]
    foreach size [lrange $delay_cells 1 end] {
        replace_cell $pad $size
        set e [expr {abs([out_arrival $inst] - $leaf_target)}]
        if {$e < $error} { set best $size; set error $e }
    }
    replace_cell $pad $best
}
puts "clock_tree: $padded delay cells before leaf cells earlier than [format %.3f $leaf_target] ns"
set changed [balance $gate_cells $gate_sizes $leaf_target $slew_limit]
incr changed [balance $free_cells $free_sizes $leaf_target $slew_limit]
puts "clock_tree: $changed leaf cells resized"
detailed_placement
}
detailed_placement
# The builder then runs with the arguments that the experiment gives it.
set ::env(CTS_ARGS) $::env(TREE_ARGS)
