# BUDGETS
# Three-channel layouts: mean insertion at most 3.2 ns, and skew at most the release 1.0 layout's
# own, measured in ns by this script on the routed layouts of release 1.0 (bcbc8da, run 21), the
# base build/backend/gfsk_demod.def and the ECO build/eco/gfsk_demod.def. The four-channel
# derivative: the budget that the specification derives for its larger die and the updated kit.
set budgets {
    base           {insertion 3.2 skew {core_clk 0.211970 reg_clk 0.084358} source "the release 1.0 figure"}
    eco            {insertion 3.2 skew {core_clk 0.269120 reg_clk 0.091015} source "the release 1.0 figure"}
    gfsk_demod_4ch {insertion 4.4 skew {core_clk 0.40 reg_clk 0.40} source "the derivative's budget"}
}
set clocks {core_clk reg_clk}

# INPUTS
set layout $::env(CLOCK_LAYOUT)
if {![dict exists $budgets $layout]} {
    puts "clock_tree: FAIL no budget for the layout '$layout'"
    exit 1
}
set missing {}
foreach name {CLOCK_LEFS CLOCK_LIBS CLOCK_DEF CLOCK_SPEF CLOCK_SDC} {
    foreach path $::env($name) {
        if {![file isfile $path]} {
            lappend missing $path
        }
    }
}
if {[llength $missing]} {
    foreach path $missing {
        puts "clock_tree: FAIL $layout $path is missing"
    }
    exit 1
}

# The timer exits with 0 after an error in a script, so the session is ended with 1 here.
if {[catch {
    foreach lef $::env(CLOCK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CLOCK_LIBS) {
        read_liberty $lib
    }
    read_def $::env(CLOCK_DEF)
    read_spef $::env(CLOCK_SPEF)

    # The port delays of the SDC count from the built tree, as in the views.
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    sta::worst_slack_cmd max
} message]} {
    puts "clock_tree: FAIL $layout the layout could not be timed: $message"
    exit 1
}

# FLOPS
# The SRAMs are clocked on the falling edge and never match -rise_clock, but they are left out by
# name too. The register clock's flops also match -rise_clock core_clk, so each flop goes to the
# clock that its arrivals carry.
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
        }
    }
}
set flops {}
foreach clock $clocks {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[[[$pin instance] cell] name] ni $macros} {
            dict set flops [get_full_name $pin] $pin
        }
    }
}

# ARRIVALS
# Each flop takes the midpoint of its early and late arrival of the clock's rising edge, which is
# the clock arrival that sign-off reports and the port budgets count from. The path queries give
# the timer's own figures in seconds. Pin properties round them, and report_clock_latency adds
# the register clock's source latency a second time and counts the SRAM clock pins.
set failures 0
set arrivals {}
set latest_flop {}
dict for {name pin} $flops {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge kind]} {
                puts "clock_tree: FAIL $layout $name has a clock arrival that is not understood: [$path tag]"
                incr failures
                continue
            }
            if {$kind ne "prop"} {
                puts "clock_tree: FAIL $layout $name has an ideal arrival of $clock"
                incr failures
                continue
            }
            if {$edge ne "^" || $clock ni $clocks} {
                continue
            }
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            if {[dict exists $found $clock $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
            }
            dict set found $clock $side $time
        }
        $paths finish
    }
    if {![dict size $found]} {
        puts "clock_tree: FAIL $layout $name has no rising arrival of [join $clocks " or "]"
        incr failures
    }
    dict for {clock sides} $found {
        if {![dict exists $sides min] || ![dict exists $sides max]} {
            puts "clock_tree: FAIL $layout $name lacks an early or a late arrival of $clock"
            incr failures
            continue
        }
        set arrival [expr {([dict get $sides min] + [dict get $sides max]) / 2 * 1e9}]
        dict lappend arrivals $clock $arrival
        if {![dict exists $latest_flop $clock] || $arrival > [lindex [dict get $latest_flop $clock] 0]} {
            dict set latest_flop $clock [list $arrival $name $pin]
        }
    }
}

# VERDICT
foreach clock $clocks {
    if {![dict exists $arrivals $clock]} {
        puts "clock_tree: FAIL $layout $clock reaches no flop"
        incr failures
        continue
    }
    set times [dict get $arrivals $clock]
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {round(($latest - $earliest) * 1e6) / 1e6}]
    set skew_limit [dict get $budgets $layout skew $clock]
    set insertion_limit [dict get $budgets $layout insertion]
    set verdict PASS
    set reasons {}
    if {$mean > $insertion_limit} {
        lappend reasons [format "mean insertion delay %.3f ns is over %.1f ns" $mean $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend reasons [format "skew %.6f ns is over %s of %.6f ns" $skew [dict get $budgets $layout source] $skew_limit]
    }
    if {[llength $reasons]} {
        set verdict FAIL
        incr failures
    }
    puts [format "clock_tree: %-4s %-8s flops %5d  mean %.3f  min %.3f  max %.3f  skew %.6f ns  %s" \
        $layout $clock $count $mean $earliest $latest $skew $verdict]
    lassign [dict get $latest_flop $clock] -> flop pin
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_cell [get_cells -of_objects $driver]
    puts "clock_tree: $layout $clock latest flop $flop, driven by [get_full_name $driver_cell] [get_property $driver_cell ref_name]"
    foreach reason $reasons {
        puts "clock_tree: FAIL $layout $clock $reason"
    }
}

if {$failures} {
    puts "clock_tree: $layout $failures failures"
    exit 1
}
puts "clock_tree: $layout passes"
