# Vanth-STB global route preparation

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

# Leave M6 more of its tracks, since it alone crosses the macro band east to west
set_global_routing_layer_adjustment M6 0.15
