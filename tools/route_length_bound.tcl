# LENGTH BOUND
# The router lays a net with a length bound ahead of the others and gives way on it last.
proc bound_route_length {net microns} {
    set timer_net [sta::find_net [$net getName]]
    if {$timer_net eq "" || $timer_net eq "NULL"} {
        error "route_length_bound: no net [$net getName] in the timer"
    }
    set_net_routing -max_length $microns $timer_net
}
