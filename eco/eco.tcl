define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports $::env(ECO_RESULTS)

# KIT UPDATE
source $::env(ECO_LAYER_RC)
set banned {}
foreach line [split [string trim [read [open $::env(ECO_BANNED)]]] "\n"] {
    lappend banned $line
}
set_dont_use $banned

proc banned_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::banned} {
            lappend found $inst
        }
    }
    return $found
}

# Each corner gets the uprated rules of its own RC, as sign-off pairs them.
proc extract_corners {label} {
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} [list slow $::env(ECO_RULES_MAX) fast $::env(ECO_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(ECO_RESULTS)/${label}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_RESULTS)/${label}_$corner.spef
    }
}

proc figure {args} {
    with_output_to_variable text { {*}$args -digits 3 }
    return [lindex $text end]
}

proc report_slack {label} {
    set text "setup_wns [figure report_worst_slack -max]
hold_wns [figure report_worst_slack -min]
setup_tns [figure report_tns -max]
hold_tns [figure report_tns -min]
banned_cells [llength [banned_instances]]"
    set out [open $::reports/$label.txt w]
    puts $out $text
    close $out
    puts "eco: $label [join [split $text \n] {, }]"
}

# START, UNDER THE UPRATED RULES
extract_corners start
report_slack start
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $reports/start_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $reports/start_hold.txt

foreach inst [$block getInsts] {
    set start([$inst getName]) [[$inst getMaster] getName]
}
set changed {}
set widened {}

# CLOCK NETWORK
# A banned cell on the clock network becomes the clock buffer that keeps the clock arrival at the
# sinks under its driver nearest to the start, at both corners, and the smallest one within 5 ps
# of that. This runs on the extracted start, before global routing replaces its parasitics.
proc clock_outputs {cell} {
    set found {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            lappend found $pin
        }
    }
    return $found
}

proc clock_sinks {cell} {
    set sinks {}
    set cells [list $cell]
    while {[llength $cells]} {
        set cells [lassign $cells cell]
        foreach output [clock_outputs $cell] {
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set next [get_cells -of_objects $load]
                if {[llength [clock_outputs $next]]} {
                    lappend cells $next
                } elseif {[get_property $load is_register_clock]} {
                    lappend sinks $load
                }
            }
        }
    }
    return $sinks
}

# Every flop of the design takes the rising edge. The SRAMs give read data after the falling
# edge, so their clock pins count with both edges.
proc clock_arrivals {sinks} {
    set times {}
    foreach pin $sinks {
        set edges rise
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set edges {rise fall}
        }
        foreach edge $edges {
            lappend times [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge]
        }
    }
    return $times
}

set clock_buffers {}
foreach cell [get_lib_cells */sky130_fd_sc_hd__clk*] {
    set name [get_name $cell]
    if {[$cell is_buffer] && $name ni $banned && $name ni [lmap pair $clock_buffers {lindex $pair 0}]} {
        lappend clock_buffers [list $name [get_property $cell area]]
    }
}
set clock_buffers [lmap pair [lsort -real -index 1 $clock_buffers] {lindex $pair 0}]

foreach inst [banned_instances] {
    set cell [sta::db_to_sta_inst $inst]
    if {![llength [clock_outputs $cell]]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set width [[$inst getMaster] getWidth]
    set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set driver [get_cells -of_objects [get_pins -of_objects $input -filter "direction == output"]]
    if {$driver eq ""} {
        set driver $cell
    }
    set sinks [clock_sinks $driver]
    set start_times [clock_arrivals $sinks]
    set shifts {}
    foreach buffer $clock_buffers {
        replace_cell $cell $buffer
        set shift 0
        foreach now [clock_arrivals $sinks] was $start_times {
            set shift [expr {max($shift, abs($now - $was))}]
        }
        lappend shifts [list $buffer $shift]
    }
    set least [tcl::mathfunc::min {*}[lmap pair $shifts {lindex $pair 1}]]
    foreach pair $shifts {
        if {[lindex $pair 1] <= $least + 0.005} {
            lassign $pair chosen shift
            break
        }
    }
    replace_cell $cell $chosen
    lappend changed $name
    if {[[$inst getMaster] getWidth] > $width} {
        lappend widened $name
    }
    set labels [string map {sky130_fd_sc_hd__ {}} [list $master $chosen]]
    puts [format "eco: %s on the clock network, %s becomes %s, clock arrival of %d sinks moves %.3f ns at most" \
        $name {*}$labels [llength $sinks] $shift]
}

# CLOCK-PIN SLEW
# The raised capacitance brings a few register clock pins near sign-off's limit at tt. The plan,
# made at tt in a session of its own, resizes their drivers or gives a copy of a driver the far
# half of its sinks.
set clock_copies 0
set rerouted {}
foreach line [split [string trim [read [open $::env(ECO_CLOCK_PLAN)]]] "\n"] {
    if {$line eq ""} continue
    set words [split $line]
    set name [lindex $words 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the clock-slew plan names $name, which the database does not hold"
    }
    set master [[$inst getMaster] getName]
    set width [[$inst getMaster] getWidth]
    switch [lindex $words 0] {
        resize {
            if {$master eq [lindex $words 2]} continue
            replace_cell [sta::db_to_sta_inst $inst] [lindex $words 2]
            lappend changed $name
            if {[[$inst getMaster] getWidth] > $width} {
                lappend widened $name
            }
            puts "eco: $name at the clock pins, $master becomes [lindex $words 2]"
        }
        split {
            lassign [lrange $words 2 3] x y
            set sinks [lrange $words 4 end]
            incr clock_copies
            set copy eco_clock_copy_$clock_copies
            set new [odb::dbInst_create $block [$inst getMaster] $copy]
            set copy_net [odb::dbNet_create $block ${copy}_net]
            $copy_net setSigType CLOCK
            foreach iterm [$inst getITerms] {
                set term [$iterm getMTerm]
                if {[$term getSigType] in {POWER GROUND}} continue
                if {[$term getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                    [$new findITerm [$term getName]] connect [$iterm getNet]
                }
                if {[$term getIoType] eq "OUTPUT"} {
                    [$new findITerm [$term getName]] connect $copy_net
                }
            }
            foreach sink $sinks {
                set iterm [$block findITerm $sink]
                if {$iterm eq "NULL"} {
                    error "eco: the clock-slew plan names the pin $sink, which the database does not hold"
                }
                $iterm disconnect
                $iterm connect $copy_net
            }
            $new setOrient [$inst getOrient]
            $new setLocation $x $y
            $new setPlacementStatus PLACED
            lappend changed $copy
            lappend rerouted $name
            puts "eco: $name at the clock pins, $copy of $master beside it takes [llength $sinks] of its sinks"
        }
        default {
            error "eco: the clock-slew plan has a line that is not understood: $line"
        }
    }
}

# SWAPS IN PLACE
# The fillers go first, so that a wider cell can take the free sites beside it. The routing
# layers and capacities are the base flow's own.
remove_fillers
source $::env(ECO_ROUTE_SETUP)
global_route
estimate_parasitics -global_routing
global_route -start_incremental

# Off the clock network clkbuf_1 becomes buf_1, of the same footprint and delay. Each delay gate
# becomes the quickest clock delay buffer that is not quicker than it at ff, or for dlygate4sd3_1
# the slowest one, whose shortfall of 60 ps hold repair makes up. The two narrower gates grow by
# one site and the clock cells above by one to five, and the legalisation below finds room beside
# them or nearby.
set replacements {
    sky130_fd_sc_hd__clkbuf_1      sky130_fd_sc_hd__buf_1
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__mux4_1        sky130_fd_sc_hd__mux4_2
}
foreach inst [banned_instances] {
    set master [[$inst getMaster] getName]
    if {[dict exists $replacements $master]} {
        set width [[$inst getMaster] getWidth]
        replace_cell [$inst getName] [dict get $replacements $master]
        lappend changed [$inst getName]
        if {[[$inst getMaster] getWidth] > $width} {
            lappend widened [$inst getName]
        }
    }
}

# A three-input xor keeps its name on a two-input gate that drives its output, and a new xor2
# beside it takes the two inputs with the most setup slack. Both fit in the old footprint.
set split_count 0
foreach inst [banned_instances] {
    set master [[$inst getMaster] getName]
    if {![regexp {__(xor|xnor)3_} $master -> kind]} {
        error "eco: no replacement for $master ([$inst getName])"
    }
    set name [$inst getName]
    set inputs {}
    foreach pin {A B C} {
        lappend inputs [list [get_full_name [get_nets -of_objects [get_pins $name/$pin]]] \
            [get_property [get_pins $name/$pin] slack_max]]
    }
    set inputs [lsort -real -decreasing -index 1 $inputs]
    set output [get_full_name [get_nets -of_objects [get_pins $name/X]]]
    set last_cell sky130_fd_sc_hd__${kind}2_1
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    delete_instance $name

    incr split_count
    set first eco_split_$split_count
    make_net ${first}_net
    make_instance $first sky130_fd_sc_hd__xor2_1
    connect_pin [lindex $inputs 0 0] $first/A
    connect_pin [lindex $inputs 1 0] $first/B
    connect_pin ${first}_net $first/X
    make_instance $name $last_cell
    connect_pin ${first}_net $name/A
    connect_pin [lindex $inputs 2 0] $name/B
    foreach term [[[ord::get_db] findMaster $last_cell] getMTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            connect_pin $output $name/[$term getName]
        }
    }

    set last [$block findInst $name]
    $last setOrient $orient
    $last setLocation $x $y
    $last setPlacementStatus PLACED
    set width [[$last getMaster] getWidth]
    set new [$block findInst $first]
    $new setOrient $orient
    $new setLocation [expr {$x + $width}] $y
    $new setPlacementStatus PLACED
    lappend changed $name $first
}
global_connect
puts "eco: [llength $changed] cells swapped or split, $split_count three-input gates split"

# LEGALISATION
# Every start cell but the given ones is locked, so that only those and new cells can move.
proc lock_start_cells {movable} {
    array unset ::moving
    foreach name $movable {
        set ::moving($name) 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::start($name)] && ![info exists ::moving($name)]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set locked [lock_start_cells $widened]
detailed_placement
unlock $locked

# REPAIR
estimate_parasitics -global_routing
report_slack swapped

# The start cells stay locked through repair, which makes room for its buffers by moving
# neighbours otherwise.
set locked [lock_start_cells {}]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 35 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# Setup repair runs only where the swaps left a path under its margin. Called on a design that
# meets it, repair resizes cells all over the die for area and uses up the change budget.
if {[figure report_worst_slack -max] < 0.05} {
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin 0.05
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start($name)]} {
        lappend changed $name
    } elseif {$start($name) ne [[$inst getMaster] getName] && $name ni $changed} {
        lappend changed $name
        lappend resized $name
    }
}
puts "eco: [llength $resized] start cells resized by repair"
detailed_placement
unlock $locked
check_placement -verbose

# ROUTING
# The nets of every changed cell lose their wires, so the router takes them up whole.
set touched {}
foreach name [lsort -unique [concat $changed $rerouted]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt

# FILL AND WRITE
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_RESULTS)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(ECO_RESULTS)/6_final.v
write_sdc $::env(ECO_RESULTS)/6_final.sdc

# FINAL TIMING, UNDER THE UPRATED RULES
extract_corners final
report_slack final
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
