source $::env(FLOW_DIR)/route_setup.tcl

# CLOCK NETS
# Every clock net keeps double spacing, and the nets at the registers, which the clock layers
# of the stock setup leave on met1 and met2, go up to met3 and met4 as the rest of the tree does.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_spacing] eq "NULL"} {
    create_ndr -name clock_spacing -spacing *2
}
assign_ndr -ndr clock_spacing -all_clocks
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
set_net_routing -layers met3-met4 $clock_nets
puts "route_setup: [llength $clock_nets] clock nets on met3 and met4 with double spacing"
