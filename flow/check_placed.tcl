foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# UNMATCHED CONSTRAINTS
# Every query of the SDC is watched while it is read, and one that finds nothing is a fault.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query watched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [watched_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename watched_$query $query
}
foreach query $unmatched {
    lappend faults "constraint matches nothing: $query"
}

# UNCONSTRAINED PATHS
with_output_to_variable setup_report { check_setup -verbose }
foreach line [split $setup_report "\n"] {
    if {[string trim $line] ne ""} {
        lappend faults "timing setup: [string trim $line]"
    }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 != 0 || $y % 5 != 0} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
}
if {[llength $macros] == 0} {
    lappend faults "no macro found"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 5} {
    lappend faults "[expr {$unconnected - 5}] more supply pins unconnected"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend faults "grid of [$net getName]: $message"
        }
    }
}

# OUTPUTS
write_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)

set report [open $::env(CHECK_REPORT) w]
foreach fault $faults {
    puts $report $fault
    puts "check_placed: $fault"
}
close $report
if {[llength $faults] > 0} {
    puts "check_placed: [llength $faults] faults"
    exit 1
}
puts "check_placed: the placed design passes"
