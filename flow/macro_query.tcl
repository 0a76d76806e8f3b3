# MACRO QUERIES

# Edge of the master (W, E, S or N) nearest to the pins of a bus such as din0, as drawn in its LEF.
proc macro_pin_side {master bus} {
    set width [$master getWidth]
    set height [$master getHeight]
    set votes [dict create W 0 E 0 S 0 N 0]
    set pattern [format {^%s(\[[0-9]+\])?$} $bus]
    foreach mterm [$master getMTerms] {
        if {![regexp $pattern [$mterm getName]]} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set gaps [dict create W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
                set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
                dict incr votes $side
            }
        }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
    if {[lindex $ranked 1] == 0} {
        error "macro_pin_side: [$master getName] has no pin $bus"
    }
    return [lindex $ranked 0]
}

# The same edge once the instance is placed in its orientation (R0 or MX).
proc placed_side {side orient} {
    if {$orient eq "MX"} {
        return [dict get {W W E E S N N S} $side]
    }
    return $side
}

# Role and index of an SRAM instance, from the unit that holds it.
proc macro_role {inst} {
    regsub -all {\\} [$inst getName] {} name
    if {[regexp {u_channel\[([0-9]+)\]\..*u_(sample_buffer|survivor_memory)\.} $name -> channel role]} {
        return [list $role $channel]
    }
    if {[regexp {u_coefficient_bank\[([0-9]+)\]\.} $name -> bank]} {
        return [list coefficient_bank $bank]
    }
    error "macro_role: no unit found in the name $name"
}
