set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GATES AND SINKS
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
}

proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

# Balanced bisection by location: every group holds at most size sinks.
proc split_group {points size} {
    set count [llength $points]
    if {$count <= $size} { return [list $points] }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $points]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {($count * ($groups / 2) + $groups / 2) / $groups}]
    return [concat [split_group [lrange $sorted 0 [expr {$first - 1}]] $size] \
                   [split_group [lrange $sorted $first end] $size]]
}

proc centre {group} {
    set x 0; set y 0
    foreach p $group { set x [expr {$x + [lindex $p 1]}]; set y [expr {$y + [lindex $p 2]}] }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# GATE COPIES AT THE LEAVES
set leaf_size $::env(LEAF_SIZE)         ;# flops behind one gate copy
set copies 0
foreach gate $gates {
    set points {}
    foreach iterm [gate_sinks $gate] {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
    }
    set groups [split_group $points $leaf_size]
    if {[llength $groups] < 2} continue
    set master [$gate getMaster]
    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        set copy [odb::dbInst_create $block $master "[$gate getName]_leaf$number"]
        foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_leaf$number"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach p $group {
            set iterm [lindex $p 0]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[centre $group]
        $copy setPlacementStatus PLACED
        incr copies
    }
    $gate setLocation {*}[centre [lindex $groups 0]]
}
global_connect
puts "clock_tree: [llength $gates] gates, $copies copies at the leaves of $leaf_size sinks"
detailed_placement
# The builder then runs with the arguments that the experiment gives it.
set ::env(CTS_ARGS) $::env(TREE_ARGS)
puts "clock_tree: clock_tree_synthesis $::env(CTS_ARGS)"
