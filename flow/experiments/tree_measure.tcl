foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_db $::env(MEASURE_DB)
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Late arrival at ss on every core-clock flop, from placement parasitics
set count 0
set sum 0
set early 1e9
set late -1e9
set slews {}
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    if {[string match *u_macro* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    incr count
    set sum [expr {$sum + $arrival}]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
    lappend slews [get_property $pin slew_max_rise]
}
set slews [lsort -real $slews]
puts [format "tree_measure: flops %d mean %.3f min %.3f max %.3f skew %.3f, clock-pin slew median %.3f max %.3f" \
    $count [expr {$sum / $count}] $early $late [expr {$late - $early}] \
    [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews end]]
