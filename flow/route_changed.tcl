# ROUTING OF CHANGED CELLS
# Nets that the router took far round a crowded corner are over the slew limit, while repair
# estimates them along their pins. Every net that is routed again gets a bound of twice its pins'
# half perimeter and 300 um, and so does any standing net whose wire is longer. Without the bound
# the router laid the same detour again, since the wires around the corner were already in place.
# The nets of changed cells lost their wires in the repair, so they can't be judged and are bounded
# too (run 27's test-mode branch to channel 2's SRAM port gates was among them).
source $::env(ROUTED_LENGTH_BOUND)

proc route_bound {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {2 * $half_perimeter + 300 * $dbu}]
}

# A bounded net can still come back round the corner when many nets are routed there at once, as
# channel 2's test-mode branch did (2,955 um against 888). Such nets are routed once more with the
# others in place, which took that branch to 372 um, in two rounds at most.
proc over_bound {nets label} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set over {}
    foreach net $nets {
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
        set bound [route_bound $net]
        if {$length > $bound} {
            puts [format "%s: %s routed at %.0f um, over its bound of %.0f um" $label [$net getName] \
                [expr {double($length) / $dbu}] [expr {double($bound) / $dbu}]]
            lappend over $net
        }
    }
    return $over
}

# $label names the stage in the log, $changed holds the new and resized cells, and $drc_report is
# the router's report. Global routing must have been started incrementally before the changes.
proc route_changed {label changed drc_report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend touched $net
            }
        }
    }
    set detours 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bound [route_bound $net]
        if {$bound > 0 && [$wire getLength] > $bound} {
            lappend touched $net
            incr detours
        }
    }
    set touched [lsort -unique $touched]
    set bounded {}
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set bound [route_bound $net]
        if {$bound > 0} {
            bound_route_length $net [expr {double($bound) / $dbu}]
            lappend bounded $net
        }
    }
    puts "$label: $detours detoured nets, [llength $changed] cells new or resized, [llength $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $drc_report

    set over [over_bound $bounded $label]
    for {set round 1} {$round <= 2 && [llength $over]} {incr round} {
        global_route -start_incremental
        foreach net $over {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route -output_drc $drc_report
        set over [over_bound $over $label]
    }
    puts "$label: [llength $over] nets over their bound"
}

# Cells that stand are locked while the new and resized ones are legalised.
proc legalise_changed {changed} {
    set moving {}
    foreach inst $changed {
        dict set moving $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
