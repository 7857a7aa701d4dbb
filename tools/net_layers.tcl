# Router per-net layer ranges

# Hand each net of ::net_layers (a dict of layer range to dbNet list) to the router's own per-net
# layer range, which global and detailed routing and later repairs keep to.
dict for {layers nets} $::net_layers {
  set sta_nets {}
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "net layers: no timing net for [$net getName]"
    }
    lappend sta_nets $sta_net
  }
  if {[llength $sta_nets] > 0} {
    set_net_routing -layers $layers $sta_nets
  }
}
