# conb_1 beside some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule, so every
# legalisation from here on keeps a site free on both sides of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GATES AND SINKS
# Every clock gate takes the free clock, so the tree has one gate on the way to any flop.
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
set sinks [all_registers -clock_pins]
set gated 0
foreach gate $gates {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    incr gated [llength [get_pins -of_objects $net -filter "direction == input"]]
}
puts "clock_tree: [llength $gates] gates with $gated sinks, [llength $sinks] register clock pins"

# SETTINGS
# Skew: the level's own aim, which the specification derives from its routed skew budget less
# the share that routing adds (0.2 ns for the three-channel block, from the 1.0 layout's 0.212 ns).
# Gates are copied next to their sink clusters, so a gate stands at the leaf level instead
# of starting a subtree of its own. A level may also have the tree built without looking at the
# data paths, which on the derivative's placement gave a tree 0.5 ns earlier.
# A level may set the number of sinks that one leaf buffer gathers (LEVEL_TREE_CLUSTER). On the
# derivative's placement the builder's own choice cloned the clock gates down to clusters of a few
# flops each and built the tree two levels deeper above them. A level may also bound the span of a
# leaf cluster (LEVEL_TREE_SPAN, in um).
set tree_skew $::env(LEVEL_TREE_SKEW)
set cluster_args {}
if {[info exists ::env(LEVEL_TREE_CLUSTER)] && $::env(LEVEL_TREE_CLUSTER) ne ""} {
    set cluster_args [list -sink_clustering_size $::env(LEVEL_TREE_CLUSTER)]
}
if {[info exists ::env(LEVEL_TREE_SPAN)] && $::env(LEVEL_TREE_SPAN) ne ""} {
    lappend cluster_args -sink_clustering_max_diameter $::env(LEVEL_TREE_SPAN)
}
set ::env(CTS_ARGS) [concat -max_skew $tree_skew -clone_clock_gates $cluster_args $::env(PNR_TREE_ARGS)]
puts "clock_tree: clock_tree_synthesis $::env(CTS_ARGS)"
