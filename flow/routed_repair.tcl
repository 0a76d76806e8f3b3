# ROUTED REPAIR
# Detours in crowded wires leave a few routed nets over the slew and load limits, among them the
# test-mode net that runs to every clock gate, and a few setup ends short. Both are repaired here
# on the routed layout's extracted parasitics, each corner with the rules of its own RC. Only the
# nets of new or resized cells are routed again, and cells that stand keep their places.
define_corners slow fast
foreach lib $::env(ROUTED_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ROUTED_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]
source $::env(ROUTED_LAYER_RC)
set_dont_use $::env(ROUTED_DONT_USE)
set block [ord::get_db_block]
set work $::env(ROUTED_WORK)

proc extract_corners {label} {
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} [list slow $::env(ROUTED_RULES_MAX) fast $::env(ROUTED_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::work/${label}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::work/${label}_$corner.spef
    }
}

proc report_state {label} {
    unset_case_analysis [get_ports test_mode]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set_case_analysis 0 [get_ports test_mode]
    puts [format "routed_repair: %s setup %.3f ns, hold %.3f ns, %d slew and load violations" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
        [regexp -all {VIOLATED} $text]]
}

extract_corners start
report_state start

# REPAIR
# Test mode is set free while slew and load are repaired, since sign-off judges its net too.
# Hold is left as the tree stage left it, because hold repair here added over a thousand cells,
# whose routing cost 1.1 ns of setup.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
if {[sta::worst_slack_cmd max] < 0.02e-9} {
    repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning
}

# Cells that stand are locked while the new and resized ones are legalised.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Nets that the router took far round a crowded corner are over the slew limit, while repair
# estimates them along their pins. Every net that is routed again gets a bound of twice its pins'
# half perimeter and 300 um, and so does any standing net whose wire is longer. Without the bound
# the router laid the same detour again, since the wires around the corner were already in place.
# The nets of changed cells lost their wires in the repair, so they can't be judged and are bounded
# too (run 27's test-mode branch to channel 2's SRAM port gates was among them).
source $::env(ROUTED_LENGTH_BOUND)
set dbu [$block getDbUnitsPerMicron]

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
    return [expr {2 * $half_perimeter + 300 * $::dbu}]
}

set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
puts "routed_repair: $detours detoured nets, [llength $changed] cells new or resized, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $work/routed_repair_drc.rpt

# A bounded net can still come back round the corner when many nets are routed there at once, as
# channel 2's test-mode branch did (2,955 um against 888). Such nets are routed once more with the
# others in place, which took that branch to 372 um, in two rounds at most.
proc over_bound {nets} {
    set over {}
    foreach net $nets {
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
        set bound [route_bound $net]
        if {$length > $bound} {
            puts [format "routed_repair: %s routed at %.0f um, over its bound of %.0f um" [$net getName] \
                [expr {double($length) / $::dbu}] [expr {double($bound) / $::dbu}]]
            lappend over $net
        }
    }
    return $over
}

set over [over_bound $bounded]
for {set round 1} {$round <= 2 && [llength $over]} {incr round} {
    global_route -start_incremental
    foreach net $over {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $work/routed_repair_drc.rpt
    set over [over_bound $over]
}
puts "routed_repair: [llength $over] nets over their bound"
write_db $::env(ROUTED_DB)

extract_corners final
report_state final
