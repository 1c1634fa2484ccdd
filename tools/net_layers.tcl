# layers of given nets for the router, sourced by the metal-only change's
# script; OpenROAD's own flow has no per-net layer bound, so another router
# needs another form of this proc
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
