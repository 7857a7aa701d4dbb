# Vanth-STB global route preparation

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

# Leave M6 more of its tracks, since it alone crosses the macro band east to west
set_global_routing_layer_adjustment M6 0.15


# Keep the hold buffers free for the repairs after global routing, which bar the flow's weak cells
# again from the list given here
set weak_families {A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* HB*_ASAP7_75t_SL}
set ::env(DONT_USE_CELLS) [string map [list {*xp*_ASAP7*} $weak_families] $::env(DONT_USE_CELLS)]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
