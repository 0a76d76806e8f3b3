source $::env(FLOORPLAN_SETTINGS)
source $::env(FLOW_DIR)/macro_query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan_die die_x0 die_y0 die_x1 die_y1
lassign $floorplan_keepout keep_x0 keep_y0 keep_x1 keep_y1

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}

proc bit_of {name} {
    if {![regexp {\[([0-9]+)\]$} $name -> bit]} {
        return 0
    }
    return $bit
}

# I/Q
# West edge below the keep-out, one stretch a channel, channel 0 lowest, each in port order.
set channels 0
foreach name $ports {
    if {[string match iq_valid* $name]} {
        incr channels
    }
}
set low [expr {$die_y0 + 20.0}]
set high [expr {$keep_y0 - 20.0}]
set stretch [expr {($high - $low) / $channels}]
for {set channel 0} {$channel < $channels} {incr channel} {
    set group [list "iq_valid\[$channel\]"]
    foreach bus {iq_i iq_q} {
        for {set bit [expr {10 * $channel}]} {$bit < 10 * $channel + 10} {incr bit} {
            lappend group "$bus\[$bit\]"
        }
    }
    set y0 [expr {$low + $channel * $stretch}]
    set y1 [expr {$y0 + $stretch}]
    set_io_pin_constraint -pin_names $group -region [format "left:%.2f-%.2f" $y0 $y1] -group -order
}

# BIT STREAMS
# East edge, beside the band that the survivor memory's traceback port faces, where the output logic sits.
set band_users [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [macro_role $inst] role channel
    if {$role ne "survivor_memory"} continue
    set side [placed_side [macro_pin_side [$inst getMaster] dout1] [$inst getOrient]]
    set box [$inst getBBox]
    set chosen {}
    foreach {band_low band_high} $floorplan_bands {
        if {$side eq "S" && $band_high <= [$box yMin] / double($dbu)} {
            set chosen [list $band_low $band_high]
        }
        if {$side eq "N" && $band_low >= [$box yMax] / double($dbu) && $chosen eq ""} {
            set chosen [list $band_low $band_high]
        }
    }
    if {$chosen eq "" || $side ni {N S}} {
        error "pins: no band faces the traceback port of [$inst getName]"
    }
    dict lappend band_users $chosen $channel
}
dict for {band users} $band_users {
    lassign $band band_low band_high
    set users [lsort -integer $users]
    set stretch [expr {($band_high - $band_low) / [llength $users]}]
    foreach channel $users {
        set group {}
        foreach name $ports {
            if {![string match bit_* $name]} continue
            set width [expr {[string match bit_index* $name] ? 3 : 1}]
            if {[bit_of $name] / $width == $channel} {
                lappend group $name
            }
        }
        set y0 [expr {$band_low + [lsearch $users $channel] * $stretch}]
        set_io_pin_constraint -pin_names $group -region [format "right:%.2f-%.2f" $y0 [expr {$y0 + $stretch}]]
    }
}

# OTHER PORTS
# Register interface, clocks, resets and test on the south edge around its centre.
set group {}
foreach name $ports {
    if {![string match iq_* $name] && ![string match bit_* $name]} {
        lappend group $name
    }
}
set centre [expr {($die_x0 + $die_x1) / 2.0}]
set half [expr {$floorplan_south_span / 2.0}]
set_io_pin_constraint -pin_names $group -region [format "bottom:%.2f-%.2f" [expr {$centre - $half}] [expr {$centre + $half}]]
