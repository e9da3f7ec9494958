# layers of every net that the metal-only change routes, by the router's own setting for nets: below the frozen
# layers, whether the net is routed from scratch or its kept wire is extended
set routed {}
dict for {name net} $changed {
    lappend routed $name
}
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) $routed
