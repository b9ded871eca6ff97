# CLOCK NETS FIRST
# The place-and-route tool's own net setting: a net with a greatest length
# is routed first and gives way last.
proc bound_route_length {net length} {
    set_net_routing -max_length $length [get_nets $net]
}
