# CLOCK ROOT
# The builder leaves the root inverter where its trunk starts, 514 um of wire from the clk pin on
# the derivative, so the SoC's driver (clkbuf_8 in the SDC) drove 0.135 pF before the first gain
# stage, 0.29 ns at ss with a 0.36 ns slew. The root is moved to the pin, and the single-sink
# repeaters behind it are spaced evenly along the trunk's path to its first branch, so each stage
# drives an equal share of that wire. The tree's repair and legalisation follow in cts_repair.tcl.
set block [ord::get_db_block]
set port [$block findBTerm clk]
set box [$port getBBox]
set core [$block getCoreArea]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [tcl::mathfunc::max [$core yMin] [tcl::mathfunc::min [$core yMax] [$box yMin]]]

# Chain of single-sink buffers and inverters from the pin, up to the first one with more sinks
set chain {}
set net [$port getNet]
while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] != 1} break
    set inst [[lindex $sinks 0] getInst]
    if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} break
}
if {[llength $chain] < 2} {
    error "clock_root: the clk pin drives no chain of repeaters ([llength $chain] found)"
}

# Macro outlines, which no corner of the path may fall in
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        lappend ::macro_boxes [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]
    }
}
proc inside_macro {x y} {
    foreach macro $::macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# PATH
# The pin, the chain's cells and the branch cell, joined by L-shaped legs whose corner lies
# outside the macros
set points [list [list $pin_x $pin_y]]
foreach inst $chain {
    lappend points [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
}
set legs {}
for {set i 0} {$i < [llength $points] - 1} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points $i+1] x1 y1
    set corner [list $x1 $y0]
    if {[inside_macro $x1 $y0]} {
        set corner [list $x0 $y1]
    }
    lappend legs [list $x0 $y0] $corner
}
lappend legs [lindex $points end]
set length 0
for {set i 0} {$i < [llength $legs] - 1} {incr i} {
    lassign [lindex $legs $i] x0 y0
    lassign [lindex $legs $i+1] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc point_at {legs distance} {
    for {set i 0} {$i < [llength $legs] - 1} {incr i} {
        lassign [lindex $legs $i] x0 y0
        lassign [lindex $legs $i+1] x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $step && $step > 0} {
            set share [expr {double($distance) / $step}]
            return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $legs end]
}

# SIZES
# The builder sized the chain for the short wires at the trunk's start. Moved apart, each cell
# drives about 400 to 500 um of trunk, and every flop's clock passes through all of them, so each
# takes the strongest clock cell of its function. Stages of inv_4 to inv_8 took 0.2 to 0.38 ns.
foreach inst [lrange $chain 0 end-1] {
    set master [[$inst getMaster] getName]
    set strongest sky130_fd_sc_hd__clkbuf_16
    if {[regexp {inv_[0-9]+$} $master]} {
        set strongest sky130_fd_sc_hd__clkinv_16
    }
    if {$master ne $strongest} {
        replace_cell [get_cells [$inst getName]] $strongest
        puts "clock_root: [$inst getName] from $master to $strongest"
    }
}

# MOVES
set dbu [$block getDbUnitsPerMicron]
set movable [lrange $chain 0 end-1]
set count [llength $movable]
for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $movable $i]
    lassign [point_at $legs [expr {$length * $i / $count}]] x y
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock_root: %s (%s) from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts [format "clock_root: %d cells on %.0f um from the pin to %s" $count [expr {double($length) / $dbu}] \
    [[lindex $chain end] getName]]

source $::env(FLOW_DIR)/cts_repair.tcl
