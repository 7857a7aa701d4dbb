# Vanth-STB clock net layers

source [file join [file dirname [info script]] clock_classes.tcl]

# Give trunks M5 and M6 and leaves M2 to M4, through the router's own per-net layer ranges
lassign [stop_on_mixed_clock_nets "clock nets"] trunks leaves
set ::net_layers [dict create M5-M6 $trunks M2-M4 $leaves]
source $::env(NET_LAYERS_TCL)
puts "clock nets: [llength $trunks] trunk nets on M5-M6, [llength $leaves] leaf nets on M2-M4,\
  none of the trunks drives a clock pin"
