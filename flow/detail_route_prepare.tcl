# Vanth-STB detailed route preparation

source [file join [file dirname [info script]] clock_nets.tcl]

# Fill the rows now, so that the router sees the decap cells' M1 shapes and keeps its wires clear
filler_placement $::env(FILL_CELLS)
check_placement
