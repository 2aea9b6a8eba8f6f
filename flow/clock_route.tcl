# A global route of the whole design for the clock report, so that a tree is read on the router's wires before
# detailed routing. Pin access is left out, since it takes over 20 minutes and moves the clock wires little.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $::env(FLOW_SCRIPTS)/route_layers.tcl
global_route -congestion_iterations 100
