foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
source $::env(SLEW_LAYER_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SLEW_RULES)
write_spef $::env(SLEW_SPEF)
read_spef $::env(SLEW_SPEF)

# CLOCK PINS AND THEIR DRIVERS
# Sign-off holds every register clock pin to 150 ps at tt. The ECO keeps 142 ps, and plans for
# 135 ps here to leave room for the extraction differences and for the nets that it routes again.
set target 0.135
set limit 0.142
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set drivers {}
set worst 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew <= $target} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend drivers [get_full_name $driver] $pin
}
set over 0
foreach pin [all_registers -clock_pins] {
    if {[pin_slew $pin] > $limit} {
        incr over
    }
}
puts [format "clock_slew: %s worst clock-pin slew at tt %.1f ps at %s, %d pins over %.0f ps, %d drivers over %.0f ps" \
    $::env(SLEW_LABEL) [expr {$worst * 1e3}] $worst_pin $over [expr {$limit * 1e3}] [dict size $drivers] \
    [expr {$target * 1e3}]]
if {![info exists ::env(SLEW_PLAN)]} {
    dict for {name sinks} $drivers {
        set cell [get_cells -of_objects [get_pins $name]]
        set worst_sink [tcl::mathfunc::max {*}[lmap pin $sinks {pin_slew $pin}]]
        puts [format "clock_slew: %s %s has %d sinks over %.0f ps, up to %.1f ps" [get_full_name $cell] \
            [get_property $cell ref_name] [llength $sinks] [expr {$target * 1e3}] [expr {$worst_sink * 1e3}]]
    }
    exit 0
}

# PLAN
# Each driver over the target is tried, worst first, with each stronger size of its cell and then
# with a copy at the centre of the far half of its sinks, cut along the longer side of their box.
# A stronger cell or a copy also loads the net above it, which slows the other drivers there, so
# a try is kept only if its own sinks come under the target and no other pin goes over it.
proc stronger_sizes {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells */${stem}*] {
        set name [get_name $cell]
        if {[regexp "^${stem}(\\d+)\$" $name -> other] && $other > $size && $name ni $::banned} {
            lappend sizes [list $name $other]
        }
    }
    return [lmap pair [lsort -integer -index 1 $sizes] {lindex $pair 0}]
}

proc pins_over {} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        set slew [pin_slew $pin]
        if {$slew > $::target} {
            dict set over [get_full_name $pin] $slew
        }
    }
    return $over
}

# Earliest and latest clock arrival at the flops, which bound the skew
proc arrival_span {} {
    set early 1e9
    set late -1e9
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
    }
    return [list $early $late]
}

# A try is judged on the pins over the target before it, less the driver's own, and on the span
# of clock arrivals, which may widen by 3 ps at most over the start's.
proc better {before after own} {
    dict for {pin slew} $after {
        if {$pin in $own || ![dict exists $before $pin] || $slew > [dict get $before $pin] + 0.0005} {
            return 0
        }
    }
    lassign [arrival_span] early late
    return [expr {$early >= [lindex $::start_span 0] - 0.003 && $late <= [lindex $::start_span 1] + 0.003}]
}

proc far_half {inst loads} {
    set places {}
    foreach pin $loads {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        lappend places [list $iterm $x $y]
    }
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set axis 1
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
        set axis 2
    }
    set places [lsort -integer -index $axis $places]
    set half [expr {[llength $places] / 2}]
    lassign [$inst getLocation] driver_x driver_y
    set far {}
    set far_distance -1
    foreach group [list [lrange $places 0 [expr {$half - 1}]] [lrange $places $half end]] {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 2}]] / [llength $group]}]
        set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        if {$distance > $far_distance} {
            set far [list $centre_x $centre_y [lmap place $group {lindex $place 0}]]
            set far_distance $distance
        }
    }
    return $far
}

# The copy's new nets get the timer's estimates, while every other net keeps its extraction.
proc make_copy {inst x y sinks} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$inst getMaster] slew_trial_copy]
    set net [odb::dbNet_create $block slew_trial_net]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] in {POWER GROUND}} continue
        if {[$term getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [$term getName]] connect [$iterm getNet]
        }
        if {[$term getIoType] eq "OUTPUT"} {
            [$copy findITerm [$term getName]] connect $net
            set old [$iterm getNet]
        }
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    $copy setOrient [$inst getOrient]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return [list $copy $net $old]
}

proc remove_copy {copy net old sinks} {
    foreach sink $sinks {
        $sink disconnect
        $sink connect $old
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $net
    read_spef $::env(SLEW_SPEF)
}

set banned [split [string trim [read [open $::env(SLEW_BANNED)]]] "\n"]
set plan [open $::env(SLEW_PLAN) w]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set before [pins_over]
set start_span [arrival_span]
set order {}
dict for {name sinks} $drivers {
    lappend order [list $name [tcl::mathfunc::max {*}[lmap pin $sinks {pin_slew $pin}]]]
}
foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry name slew
    set cell [get_cells -of_objects [get_pins $name]]
    set inst [sta::sta_to_db_inst $cell]
    set master [get_property $cell ref_name]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
    set own [lmap pin $loads {get_full_name $pin}]
    set kept 0

    foreach size [stronger_sizes $master] {
        replace_cell $cell $size
        set after [pins_over]
        if {[better $before $after $own]} {
            puts $plan "resize [$inst getName] $size"
            puts [format "clock_slew: %s %s drives %d sinks up to %.1f ps, becomes %s" [$inst getName] $master \
                [llength $loads] [expr {$slew * 1e3}] $size]
            set before $after
            set kept 1
            break
        }
        replace_cell $cell $master
    }
    if {$kept || [llength $loads] < 2} {
        if {!$kept} {
            puts [format "clock_slew: %s %s drives one sink at %.1f ps, and no stronger size serves" \
                [$inst getName] $master [expr {$slew * 1e3}]]
        }
        continue
    }

    # The copy loads the net above, so its driver may take a stronger size too.
    lassign [far_half $inst $loads] x y sinks
    lassign [make_copy $inst $x $y $sinks] copy net old
    set parent ""
    set parent_master ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[sta::is_clock $pin] && $driver ne ""} {
            set parent [get_cells -of_objects $driver]
            set parent_master [get_property $parent ref_name]
        }
    }
    set parent_size ""
    set after [pins_over]
    set served [better $before $after $own]
    foreach size [stronger_sizes $parent_master] {
        if {$served} break
        replace_cell $parent $size
        set after [pins_over]
        set served [better $before $after $own]
        set parent_size $size
    }
    set sink_names [lmap sink $sinks {string cat [[$sink getInst] getName] / [[$sink getMTerm] getName]}]
    if {$served} {
        if {$parent_size ne ""} {
            puts $plan "resize [[sta::sta_to_db_inst $parent] getName] $parent_size"
            puts [format "clock_slew: %s %s above it becomes %s" [[sta::sta_to_db_inst $parent] getName] \
                $parent_master $parent_size]
        }
        puts $plan "split [$inst getName] $x $y [join $sink_names " "]"
        puts [format "clock_slew: %s %s drives %d sinks up to %.1f ps, a copy at (%.1f, %.1f) um takes %d of them" \
            [$inst getName] $master [llength $loads] [expr {$slew * 1e3}] [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] [llength $sinks]]
        $copy rename slew_copy_[$inst getId]
        $net rename slew_copy_[$inst getId]_net
        set before $after
        continue
    }
    if {$parent ne ""} {
        replace_cell $parent $parent_master
    }
    remove_copy $copy $net $old $sinks
    puts [format "clock_slew: %s %s drives %d sinks up to %.1f ps, and neither a stronger size nor a copy serves" \
        [$inst getName] $master [llength $loads] [expr {$slew * 1e3}]]
}
close $plan
set worst [tcl::mathfunc::max {*}[lmap pin [all_registers -clock_pins] {pin_slew $pin}]]
puts [format "clock_slew: planned worst clock-pin slew at tt %.1f ps, %d pins over %.0f ps" [expr {$worst * 1e3}] \
    [dict size $before] [expr {$target * 1e3}]]
