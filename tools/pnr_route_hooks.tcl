# Layout tool hooks of the metal-only ECO's route

# Layers of some nets
# The router keeps these nets' new wiring to the range where it can; the wiring that leaves it is found by the check
# after routing.
proc tool_step_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
