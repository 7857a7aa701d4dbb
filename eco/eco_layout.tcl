# Vanth-STB layout ECO

set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(ECO_WIRE_RC)

# Bar the flow's weak cells and flops from the repairs
set_dont_use $::env(ECO_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set report [open $::env(ECO_REPORTS)/patch.txt w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc physical_only {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

proc fill_master {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Follow a net through buffers to the next scan input, lockup latch or scan output buffer
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D") ||
          [string match scan_out_buffer_* [$inst getName]]} {
        return $iterm
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Trace a clock pin up through the tree and clock gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

source $::env(ECO_PATCH)
set start_cells [llength [$block getInsts]]
note "Layout ECO of [file tail $::env(ECO_START_DB)] with the cone patch [file tail $::env(ECO_PATCH)]"
note "start: $start_cells cells"

# Create the new nets, and hang the changed registers on their new next state
set touched {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach entry $eco_rewired {
  lassign $entry name pin old new
  set iterm [[$block findInst $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    error "eco: $name/$pin is on [[$iterm getNet] getName], not $old"
  }
  $iterm disconnect
  $iterm connect [$block findNet $new]
  lappend touched $old $new
}

# Remove the gates that only fed the replaced next states
set removed {}
set dead [dict create]
foreach entry $eco_removed {
  dict set dead [lindex $entry 0] 1
}
foreach entry $eco_removed {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: dead gate $name ($master) is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && ![dict exists $dead [[$other getInst] getName]]} {
          error "eco: dead gate $name still drives [[$other getInst] getName]"
        }
      }
    }
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0} {
      lappend touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  lappend removed [list $name $master "drove only the replaced next state"]
}

# Create the copied gates
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: no net $net_name for $name/$pin"
    }
    [$inst findITerm $pin] connect $net
    lappend touched $net_name
  }
  lappend new_cells $inst
}

# Create the new registers as scan twins of the synthesized flops
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master_name data outputs gate
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    error "eco: no scan twin for $master_name"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  [$inst findITerm D] connect [$block findNet $data]
  foreach {pin net_name} $outputs {
    [$inst findITerm $pin] connect [$block findNet $net_name]
  }
  lappend touched $data {*}[dict values $outputs]
  lappend new_cells $inst
  lappend new_flops [list $inst $gate]
}
note "patch: [llength $eco_cells] gates and [llength $eco_flops] registers added,\
  [llength $eco_removed] dead gates removed, [llength $eco_rewired] next states replaced"

# Leaf nets of a clock gate's tree: nets that reach a register's clock pin through buffers and feed
# no tree cell, since a register on a trunk would need leaf wiring below M5
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set sinks 0
    set cells 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        incr cells
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0 && $cells == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang a new register on the leaf of its own clock gate's tree whose buffer is nearest
proc hang_on_leaf {flop gate_name} {
  set gate [[ord::get_db_block] findInst $gate_name]
  lassign [centre $flop] x y
  set best ""
  set best_distance -1
  foreach leaf [tree_leaves [[$gate findITerm GCLK] getNet]] {
    lassign [centre [$leaf getFirstDriverInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set clock [$flop findITerm CLK]
  if {[$clock getNet] ne $best} {
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect $best
  }
  return [list $best $best_distance]
}

# Hold every start cell, so that the repair below changes only the new logic
set start_insts [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set start_insts [$inst getName] 1
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]

# Setup slack at a pin, on whatever wires timing has now
proc pin_slack {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# Aim each new cell at the weighted centre of the cells on its nets, a few rounds so that chains of
# new cells settle between their ends. On a cell with a late pin, the pins with slack to spare weigh
# next to nothing, so that quiet nets such as a configuration bit do not pull it off its path.
proc aim_cells {cells rounds weights} {
  upvar target target
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set critical 0
      foreach iterm [$inst getITerms] {
        if {[dict exists $weights $iterm]} {
          set critical 1
        }
      }
      set sum_x 0.0
      set sum_y 0.0
      set total 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch {POWER GROUND} [$iterm getSigType]] >= 0} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $target $neighbour]} {
            lassign [dict get $target $neighbour] x y
          } elseif {[$neighbour isPlaced]} {
            lassign [centre $neighbour] x y
          } else {
            continue
          }
          set weight [expr {$critical ? 0.05 : 1.0}]
          if {[dict exists $weights $other]} {
            set weight [dict get $weights $other]
          }
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          set total [expr {$total + $weight}]
        }
      }
      if {$total > 0} {
        dict set target $inst [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
      }
    }
  }
}

proc place_at_aims {cells} {
  upvar target target
  foreach inst $cells {
    lassign [dict get $target $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
}

set target [dict create]
aim_cells $new_cells 6 [dict create]
place_at_aims $new_cells
foreach entry $new_flops {
  hang_on_leaf {*}$entry
}
estimate_parasitics -placement
set critical_slack 60.0
for {set pass 0} {$pass < 3} {incr pass} {
  set weights [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[pin_slack $other] < $critical_slack} {
          dict set weights $other 8.0
        }
      }
    }
  }
  aim_cells $new_cells 4 $weights
  place_at_aims $new_cells
  estimate_parasitics -placement
}

# Size the new cells on estimated wires, with a margin for the routes to come
repair_timing -setup -setup_margin 50 -sequence {size vt_swap swap remap} -skip_gate_cloning -skip_placing_again
unset_dont_touch [get_cells *]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
    dict set target $inst [centre $inst]
  }
}
foreach inst $new_cells {
  lassign [centre $inst] x y
  dict set target $inst [list $x $y]
}

# Collect runs of abutting fill cells in each row, and the fill masters of the flow, widest first
set fill_by_row [dict create]
set fill_widths [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[fill_master $master]} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[string match *_L [$master getName]]} {
      dict set fill_widths [$master getWidth] $master
    }
  }
}
set fill_pieces [lsort -integer -decreasing -index 0 [dict keys $fill_widths]]

# Fill cells that a gap takes, widest first
proc fill_count {gap} {
  set count 0
  foreach width $::fill_pieces {
    incr count [expr {$gap / $width}]
    set gap [expr {$gap % $width}]
  }
  return $count
}
proc fill_runs {fills} {
  set runs {}
  set run {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x1 x2 inst
    if {[llength $run] > 0 && [lindex $run 1] == $x1} {
      lset run 1 $x2
      lset run 2 [concat [lindex $run 2] [list $fill]]
    } else {
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run [list $x1 $x2 [list $fill]]
    }
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

# Put each cell into the run of fill nearest its aim, with a site of fill left on both sides so that
# no padding rule changes. Spots whose edges meet the edges of fill cells cost less, because every
# part of a fill cell left uncovered must be filled again.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set refill_price [expr {4 * $dbu}]
set gaps {}
set removed_fill 0
foreach inst $new_cells {
  lassign [dict get $target $inst] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost -1
  set reach [expr {20 * $row_height}]
  foreach row_y [dict keys $fill_by_row] {
    set row_distance [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$row_distance > $reach} {
      continue
    }
    foreach run [fill_runs [dict get $fill_by_row $row_y]] {
      lassign $run x1 x2 fills
      if {$x2 < $x - $reach || $x1 > $x + $reach} {
        continue
      }
      set low [expr {$x1 + $site}]
      set high [expr {$x2 - $site - $width}]
      if {$high < $low} {
        continue
      }
      set edges {}
      foreach fill $fills {
        lappend edges [lindex $fill 0] [lindex $fill 1]
      }
      foreach edge [lsort -unique -integer $edges] {
        foreach at [list $edge [expr {$edge - $width}]] {
          if {$at < $low || $at > $high} {
            continue
          }
          set refill 0
          foreach fill $fills {
            lassign $fill f1 f2
            if {$f1 < $at && $at < $f2} {
              incr refill [fill_count [expr {$at - $f1}]]
            }
            if {$f1 < $at + $width && $at + $width < $f2} {
              incr refill [fill_count [expr {$f2 - $at - $width}]]
            }
          }
          set cost [expr {abs($at + $width / 2 - $x) + $row_distance + $refill * $refill_price}]
          if {$best_cost < 0 || $cost < $best_cost} {
            set best [list $row_y $at]
            set best_cost $cost
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free run near [$inst getName]"
  }
  lassign $best row_y at
  set orient R0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $row_y && [$box xMin] <= $at && $at + $width <= [$box xMax]} {
      set orient [$row getOrient]
      break
    }
  }
  set kept {}
  foreach fill [dict get $fill_by_row $row_y] {
    lassign $fill x1 x2 fill_inst
    if {$x1 < $at + $width && $at < $x2} {
      if {$x1 < $at} {
        lappend gaps [list $row_y $x1 $at $orient]
      }
      if {$at + $width < $x2} {
        lappend gaps [list $row_y [expr {$at + $width}] $x2 $orient]
      }
      lappend removed [list [$fill_inst getName] [[$fill_inst getMaster] getName] "fill under [$inst getName]"]
      odb::dbInst_destroy $fill_inst
      incr removed_fill
    } else {
      lappend kept $fill
    }
  }
  dict set fill_by_row $row_y $kept
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
}
note "placement: [llength $new_cells] cells placed in fill, $removed_fill fill cells removed"

# Hang each new register on the nearest leaf of its own clock gate's tree
set chains_changed {}
foreach entry $new_flops {
  lassign $entry flop gate_name
  lassign [hang_on_leaf $flop $gate_name] leaf distance
  lappend touched [$leaf getName]
  note "clock: [$flop getName] on leaf [$leaf getName] of $gate_name,\
    [format %.1f [expr {double($distance) / $dbu}]] um from its buffer"
}

# Stitch each new register into the chain between the nearest pair of flops of its clock. A pair on
# the register's own clock leaf costs less, because a shift path across leaves gets their skew as
# hold time to cover.
set other_leaf_price [expr {50 * $dbu}]
foreach entry $new_flops {
  lassign $entry flop gate_name
  set leaf [[$flop findITerm CLK] getNet]
  set clock [clock_port $leaf]
  lassign [centre $flop] x y
  set best ""
  set best_distance -1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [lsearch -exact -index 0 $new_flops $inst] >= 0} {
      continue
    }
    lassign [centre $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {[[$inst findITerm CLK] getNet] ne $leaf} {
      incr distance $other_leaf_price
    }
    if {$best_distance >= 0 && $distance >= $best_distance} {
      continue
    }
    set next [scan_successor [[$inst findITerm QN] getNet]]
    if {$next eq "NULL" || [[$next getMTerm] getName] ne "SI"} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock ||
        [clock_port [[[$next getInst] findITerm CLK] getNet]] ne $clock} {
      continue
    }
    if {[[[$next getInst] findITerm CLK] getNet] ne $leaf} {
      incr distance $other_leaf_price
      if {$best_distance >= 0 && $distance >= $best_distance} {
        continue
      }
    }
    set best [list $inst $next]
    set best_distance $distance
  }
  lassign $best before next
  set shift_net [$next getNet]
  $next disconnect
  [$flop findITerm SI] connect $shift_net
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  lappend touched [$shift_net getName] [[[$before findITerm SE] getNet] getName]
  lappend chains_changed [list [$flop getName] [$before getName] [[$next getInst] getName] $clock]
  note "scan: [$flop getName] ($clock) stitched between [$before getName] and [[$next getInst] getName],\
    [expr {[[$before findITerm CLK] getNet] eq $leaf ? "on" : "off"}] its leaf before and\
    [expr {[[[$next getInst] findITerm CLK] getNet] eq $leaf ? "on" : "off"}] it after"
}

# Fill the gaps left beside the new cells, widest fill first, and join the supplies
set added_fill 0
foreach gap $gaps {
  lassign $gap row_y x1 x2 orient
  foreach width $fill_pieces {
    while {$x2 - $x1 >= $width} {
      set fill [odb::dbInst_create $block [dict get $fill_widths $width] ECO_FILL_$added_fill]
      $fill setOrient $orient
      $fill setLocation $x1 $row_y
      $fill setPlacementStatus PLACED
      incr x1 $width
      incr added_fill
    }
  }
}
global_connect
check_placement -verbose
note "fill: $added_fill fill cells added in the gaps"

# Give clock nets their layer classes again, so that changed leaves stay on M2 to M4
source $::env(ECO_CLOCK_NETS)

# Route nets again: their old wires go, the router makes new ones around the rest
proc route_again {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    incr count
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
  return $count
}

# Extract the routed layout and time it with its own parasitics
proc extract_and_time {} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::env(ECO_OUT)/vanth_stb.spef
  read_spef $::env(ECO_OUT)/vanth_stb.spef
}

# Worst path through the new cells at one corner
proc worst_new_path {cells corner kind} {
  set pins [get_pins -of_objects [get_cells [lmap inst $cells {$inst getName}]]]
  set paths [find_timing_paths -through $pins -path_delay $kind -corner $corner -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list 1e9 "" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc cell_state {cells} {
  set state [dict create]
  foreach inst $cells {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    dict set state $inst [list [[$inst getMaster] getName] $pins]
  }
  return $state
}

set setup_aim 15.0
set rerouted [route_again $touched]
note "routing: $rerouted nets routed again"
define_process_corner -ext_model_index 0 X
extract_and_time

# Where a new path still misses setup, swap the cells on it to a faster threshold voltage on extracted
# wires, each in its own footprint so that nothing moves, and route their nets once more. Registers,
# clock gates and the tree are held, and so are fill and taps.
lassign [worst_new_path $new_cells slow max] slack
if {$slack < $setup_aim} {
  note "repair: worst new path at slow [format %.1f $slack] ps after routing"
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  set held {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|ICG|FILLER|DECAP|TAPCELL)} $master] || [[$inst getMaster] isBlock]} {
      lappend held [$inst getName]
    }
  }
  dict for {layers nets} $::net_layers {
    foreach net $nets {
      set driver [$net getFirstDriverInst]
      if {$driver ne "NULL"} {
        lappend held [$driver getName]
      }
    }
  }
  set_dont_touch [get_cells $held]
  repair_timing -setup -setup_margin $setup_aim -sequence vt_swap -match_cell_footprint -skip_placing_again
  unset_dont_touch [get_cells $held]
  set nets {}
  set resized {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] ne [[$inst getMaster] getName]} {
      lappend resized [list [$inst getName] [dict get $masters $inst] [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  note "repair: [llength $resized] cells sized in place, [route_again $nets] nets routed again"
  foreach entry $resized {
    note "  resized [join $entry {  }]"
  }
  extract_and_time
}

# Judge the new paths and the whole design at the slow and fast corners
foreach {corner kind} {slow max fast min} {
  lassign [worst_new_path $new_cells $corner $kind] slack from to
  note "worst new path at $corner ($kind): slack [format %.1f $slack] ps, $from to $to"
  note "whole design at $corner ($kind): worst slack [format %.1f [worst_slack -corner $corner -$kind]] ps"
}

# Write the layout; the DEF goes without the M7 stripes' obstructions, as the flow's final stage does
write_db $::env(ECO_OUT)/vanth_stb.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_OUT)/vanth_stb.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_OUT)/vanth_stb.v
write_sdc $::env(ECO_OUT)/vanth_stb.sdc

set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
note "added cells: [tcl::mathop::+ 0 {*}[dict values $added]], fill included"
foreach master [lsort [dict keys $added]] {
  note "  [format %4d [dict get $added $master]]  $master"
}
note "removed cells: [llength $removed]"
foreach entry $removed {
  note "  [join $entry {  }]"
}
note "chains changed: [llength $chains_changed]"
foreach entry $chains_changed {
  note "  [join $entry {  }]"
}
close $report
