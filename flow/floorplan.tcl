source $::env(FLOORPLAN_SETTINGS)
source $::env(FLOW_DIR)/macro_query.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# KEEP-OUT
# The RF synthesizer sits over this corner, so it takes no cells, no wire on any layer and no grid.
lassign [lmap value $floorplan_keepout { expr {round($value * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1
set keepout_blockage [odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $keep_x0 $keep_y0 $keep_x1 $keep_y1
    }
}

# Rows that reach into the keep-out start again at its east edge, so no rail is drawn there. A row
# whose top rail would touch the keep-out is cut too, or its taps there would lose their supply.
set rail_clearance [expr {round(0.5 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + $rail_clearance <= $keep_y0 || [$box xMin] >= $keep_x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set first_site [expr {($keep_x1 - [$box xMin] + $site_width - 1) / $site_width}]
    set sites [expr {[$row getSiteCount] - $first_site}]
    set origin_x [expr {[$box xMin] + $first_site * $site_width}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
    }
}

# MACROS
# Each SRAM goes to the slot of its unit, turned so that its port-0 data faces the band that writes it.
set slots [dict create]
foreach slot $floorplan_slots {
    lassign $slot role index x top faces
    dict set slots "$role $index" [list $x $top $faces]
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set key [macro_role $inst]
    if {![dict exists $slots $key]} {
        error "floorplan: no slot for [$inst getName] ($key)"
    }
    lassign [dict get $slots $key] x top faces
    dict unset slots $key

    set port_0 [macro_pin_side $master din0]
    set wanted [dict get {down S up N} $faces]
    set orient [expr {$port_0 eq $wanted ? "R0" : "MX"}]
    if {[placed_side $port_0 $orient] ne $wanted} {
        error "floorplan: [$inst getName] can't face its port 0 $faces unrotated"
    }

    set y [format %.3f [expr {$top - [$master getHeight] / double($dbu)}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] ($key) at $x $y $orient, port 0 faces $faces"
    incr placed
}
if {[dict size $slots] > 0} {
    error "floorplan: slots left empty: [dict keys $slots]"
}
puts "floorplan: $placed macros placed"
