set block [ord::get_db_block]
set chains 8

# Position of a point along a Hilbert curve over a square of 2^order cells a side.
proc hilbert_index {order x y} {
    set last [expr {(1 << $order) - 1}]
    set index 0
    for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
        set right [expr {($x & $side) > 0}]
        set up [expr {($y & $side) > 0}]
        incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$last - $x}]
                set y [expr {$last - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# SCAN FLOPS
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set order 10
set cells [expr {1 << $order}]
set flops {}
set falling {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[$inst findITerm CLK_N] ne "NULL"} {
        lappend falling [$inst getName]
        continue
    }
    lassign [$inst getLocation] x y
    set cell_x [expr {min($cells - 1, int(double($x - [$die xMin]) / $span * $cells))}]
    set cell_y [expr {min($cells - 1, int(double($y - [$die yMin]) / $span * $cells))}]
    lappend flops [list [hilbert_index $order $cell_x $cell_y] [$inst getName] $inst]
}
if {[llength $falling] > 0} {
    error "scan_stitch: [llength $falling] falling-edge flops need a chain of their own, such as [lindex $falling 0]"
}
set flops [lsort -integer -index 0 [lsort -index 1 $flops]]
set count [llength $flops]
puts "scan_stitch: $count scan flops in $chains chains"

# Q net of a flop, made if nothing reads Q yet.
proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $q connect $net
    }
    return $net
}

# First stage of a synchronizer, which must never end a chain.
proc first_stage {inst} {
    regsub -all {\\} [$inst getName] {} name
    regexp {\.stage1\M} $name
}

# STITCH
# Contiguous stretches of the curve make compact chains of equal length. A chain that would end
# on a synchronizer's first stage ends one flop earlier, since a port load there breaks its crossing.
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set members [lmap entry [lrange $flops $start $end-1] { lindex $entry 2 }]
    set start $end
    if {[first_stage [lindex $members end]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    if {[first_stage [lindex $members end]]} {
        error "scan_stitch: chain $chain ends on two first stages"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: the design has no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach inst $members {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [output_net $block $inst]
    }

    # The RTL ties the scan output low, and that tie cell goes once the port has a flop.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                set loaded 0
                foreach out [$driver getITerms] {
                    set other [$out getNet]
                    if {$other ne "NULL" && $other ne $tied && [llength [$other getITerms]] + [llength [$other getBTerms]] > 1} {
                        set loaded 1
                    }
                }
                if {!$loaded} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
    puts "scan_stitch: chain $chain, [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
