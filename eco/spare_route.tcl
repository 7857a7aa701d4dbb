# Spare cell routes on held wiring

set_thread_count $::env(SPARE_ROUTE_THREADS)
foreach lef $::env(SPARE_ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_ROUTE_SCRATCH)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set bottom $::env(SPARE_ROUTE_BOTTOM)
set top $::env(SPARE_ROUTE_TOP)
set started [clock seconds]

proc stop {message} {
  puts "spare route: FAIL  $message"
  exit 1
}

# Read the nets to route
set routed [dict create]
set handle [open $::env(SPARE_ROUTE_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "net $name is not in the scratch layout"
  }
  if {[$net getWire] ne "NULL"} {
    stop "net $name already has wiring"
  }
  dict set routed $name $net
}
close $handle
if {[dict size $routed] == 0} {
  stop "no net to route"
}

# Hold every other net: its wiring becomes special wiring of exactly the same shapes, which the router
# treats as fixed. Wire type FIXED and dont_touch do not stop the router from ripping up neighbours.
# The shapes keep their ends flush (shape COREWIRE), because a plain special wire is extended by half
# its width.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        # Direction 1 is horizontal and 2 vertical; the router takes the even side as the width
        set direction [expr {(($x2 - $x1 >= $y2 - $y1 && ($y2 - $y1) % 2 == 0) || ($x2 - $x1) % 2 != 0) ? 1 : 2}]
        odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 COREWIRE $direction
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "spare route: $held nets held as special wiring ($boxes shapes), [dict size $routed] nets to route,\
  [expr {[clock seconds] - $started}] s"

# Route the new nets and branches on the allowed layers alone
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -output_drc $::env(SPARE_ROUTE_REPORTS)/spare_route_drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -droute_end_iter 64 -verbose 1 -skip_antennas -no_timing
puts "spare route: routed in [expr {[clock seconds] - $started}] s"

# Stop on any violation the router reports on a routed net. Violations between held nets alone belong to
# the scratch layout (the gaps cut for stand-in pins, wiring taken off moved pins); the rule check on the
# spliced layout judges those places again.
set drc_report $::env(SPARE_ROUTE_REPORTS)/spare_route_drc.rpt
if {![file exists $drc_report]} {
  stop "the router wrote no violation report"
}
set handle [open $drc_report]
set held_only 0
set violations 0
foreach marker [lrange [split [read $handle] "\n"] 0 end] {
  if {[regexp {^\s*srcs:(.*)$} $marker -> sources]} {
    set mine 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
      if {[dict exists $routed [string range $source 4 end]]} {
        set mine 1
      }
    }
    if {$mine} {
      incr violations
    } else {
      incr held_only
    }
  }
}
close $handle
if {$violations > 0} {
  stop "$violations routing violations on routed nets, see $drc_report"
}
puts "spare route: no violation on the routed nets, $held_only between held nets alone"

# Allowed layers: the routing range, the pin layer below it and the cuts between
set allowed [dict create]
set lowest [expr {[[$tech findLayer $bottom] getRoutingLevel] - 1}]
set highest [[$tech findLayer $top] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    dict set allowed [$layer getName] 1
    set upper [$layer getUpperLayer]
    if {$upper ne "NULL" && [$layer getRoutingLevel] < $highest} {
      dict set allowed [$upper getName] 1
    }
  }
}

# Stop on an unrouted net or one with a shape outside the allowed layers
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    stop "net $name is not routed"
  }
  set used [dict create]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict incr used [[$box getTechLayer] getName]
      }
    } else {
      dict incr used [[$shape getTechLayer] getName]
    }
  }
  foreach layer [dict keys $used] {
    if {![dict exists $allowed $layer]} {
      stop "net $name uses $layer, outside [dict keys $allowed]"
    }
  }
  puts "spare route: $name on [lsort [dict keys $used]]"
}

write_def $::env(SPARE_ROUTE_OUT)
puts "spare route: [dict size $routed] nets routed on $bottom to $top, [expr {[clock seconds] - $started}] s"
