# Vanth-STB clock tree finish

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_classes.tcl]

# Make the spare flops dont_touch, now that the tree is built without them
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts finish: $spare_flops spare flops made dont_touch"

# Collect the nets of a clock's free tree, through buffers and inverters but no clock gate, with
# the count of inverters above each
proc tree_nets {root} {
  set found {}
  set nets [list [list $root 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    lappend found $entry
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$inversions + [regexp {INV} $master]}]]
        }
      }
    }
  }
  return $found
}

# Late arrival of a clock's rising edge at a pin
proc rising_arrival {pin clock {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "cts finish: no rising arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# Size up each buffer or inverter of the clock trees whose loads see more than a target at the slow
# corner, one drive step a round, the macro branch buffers too. The target of 42 ps stays 13 ps inside
# the 55 ps that release 4.0 holds the routed tree to (the constraints' limit is 60 ps), because release
# 3.0's routed tree came out 8.7 ps above this estimate (58.9 ps at clkbuf_leaf_4__011447_/A, where the
# estimate here gave at most 50.2 ps against a target of 50). A clock gate cannot be sized, so the nets
# that gates drive are only reported.
proc size_tree_cells {slew_target stage} {
  set block [ord::get_db_block]
  set ladders {
    BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
    INV {1 2 3 4 5 6 8 11 13}
  }
  set resized [dict create]
  set stuck [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"
          || [get_property $pin slew_max] <= $slew_target} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        dict set stuck [get_full_name $pin] "on a port's net"
      } else {
        dict set drivers [get_full_name [$driver instance]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set master [[$block findInst $name] getMaster]
      if {![regexp {^(BUF|INV)x([0-9a-z]+)_(ASAP7_75t_\w+)$} [$master getName] -> kind drive flavour]} {
        dict set stuck $name "is [$master getName], no buffer or inverter"
        continue
      }
      set ladder [dict get $ladders $kind]
      set step [lsearch -exact $ladder $drive]
      if {$step < 0 || $step == [llength $ladder] - 1} {
        dict set stuck $name "is [$master getName], the strongest of its kind"
        continue
      }
      set inst [$block findInst $name]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster ${kind}x[lindex $ladder [expr {$step + 1}]]_$flavour]
      $inst setDoNotTouch $held
      dict set resized $name 1
      incr changed
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  dict for {name reason} $stuck {
    puts "cts finish: $name drives a clock pin over the slew target and $reason"
  }
  set worst_slew 0.0
  set worst_pin none
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [get_property $pin slew_max] > $worst_slew} {
      set worst_slew [get_property $pin slew_max]
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "cts finish: %s, %d clock tree cells sized up, largest clock slew %.1f ps at %s" \
    $stage [dict size $resized] $worst_slew $worst_pin]
}

# Size the tree cells before the capture gates, the macro branches and clk_cfg are aligned to the tree,
# so that those steps see the drive strengths that the routed tree will have
size_tree_cells 42.0 "before the capture gates"

# Registers that a clock gate drives, through the buffers of its own tree
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Mean late arrival of the registers of some clock gates
proc group_arrival {gates scene} {
  set sum 0.0
  set count 0
  foreach gate $gates {
    foreach register [gated_registers $gate] {
      set sum [expr {$sum + [rising_arrival [get_pins [$register getName]/CLK] clk_core $scene]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Hang the capture gate of each pair that exchanges short paths on its launch gate's branch: on
# the launch gate's clock net or a net above it that drives no clock pin, whichever brings the
# capture registers' mean arrival at the fast corner nearest the launch registers'. The tree builder balances every gate to
# one target and does not know these pairs, and it left the capture registers later than their
# launch registers, which cost hold buffers on every short path between them. Hanging a capture
# gate on the launch gate's own net, below which the builder has put a deeper tree, would leave
# its registers up to 35 ps later still, so the level is chosen by arrival. Sharing the branch
# also takes the derates off the common part of the clock paths.
set gate_pairs {
  {u_drain.g_slot*.u_data_gate.u_cell} {u_drain.u_dr_gate.u_cell}
  {u_store.u_in_gate.u_cell} {u_store.g_bank*.u_write_gate.u_cell}
  {u_load0.u_answer_gate.u_cell} {u_load0.u_out_gate.u_cell}
  {u_load1.u_answer_gate.u_cell} {u_load1.u_out_gate.u_cell}
}
set ::capture_gates {}
foreach {launch_pattern capture_pattern} $gate_pairs {
  set launches {}
  set captures {}
  foreach inst [$block getInsts] {
    if {[string match $launch_pattern [$inst getName]]} {
      lappend launches $inst
    } elseif {[string match $capture_pattern [$inst getName]]} {
      lappend captures $inst
    }
  }
  if {[llength $launches] == 0 || [llength $captures] == 0} {
    error "cts finish: no clock gates for $launch_pattern and $capture_pattern"
  }
  set launch_arrival [group_arrival $launches fast]

  # Nets from the launch gate up to the tree's first buffer
  set branch {}
  set net [[[lindex $launches 0] findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    lappend branch $net
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }

  foreach capture $captures {
    set clock [$capture findITerm CLK]
    set best [$clock getNet]
    set best_gap [expr {abs([group_arrival [list $capture] fast] - $launch_arrival)}]
    set start_gap $best_gap
    foreach net $branch {
      if {[drives_clock_pins $net]} {
        continue
      }
      $clock disconnect
      $clock connect $net
      estimate_parasitics -placement
      set gap [expr {abs([group_arrival [list $capture] fast] - $launch_arrival)}]
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    $clock disconnect
    $clock connect $best
    estimate_parasitics -placement
    lappend ::capture_gates $capture
    puts [format "cts finish: %s on %s, %.1f ps from its launch registers at the fast corner, %.1f before" \
      [$capture getName] [$best getName] $best_gap $start_gap]
  }
}

# Even out the tree with the pairs in place
source $::env(CLOCK_TREE_REPAIR_TCL)
estimate_parasitics -placement

# Macro branches. Each bank's read and write clock gates head its macros' branches, so that a
# closed gate stops the whole branch. A port's four gates stand together and hang on one net of the
# register tree. Each gate drives a strong buffer beside it, because the gate is a weak driver, and
# that buffer drives a strong buffer beside each of its bank's two clock pins, with a repeater every
# repeater span. One buffer for both pins of a bank gave 61 ps of slew at the far pin.
#
# The read pins are clocked with the registers, because their address paths bind setup. The write
# pins are clocked earlier by the write advance, because their data, mask and address come straight
# from registers and the macro's view asks for 50 ps of hold at every corner. Moving the clock costs
# only setup, and the write paths keep over 500 ps of it at the slow corner.
set write_advance 75.0
set bank_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::distance_price 0.3
set ::tap_reach 50.0
set ::repeater_span 45.0
set dbu [$block getDbUnitsPerMicron]

# Mean late arrival of the registers of clk_core, from every tenth scan register
proc register_arrival {scene} {
  set sum 0.0
  set count 0
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[incr index] % 10 != 0} {
      continue
    }
    if {[catch {rising_arrival [get_pins [$inst getName]/CLK] clk_core $scene} arrival]} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Taps of the register tree, which are trunk nets only: a net that drives registers would become a
# trunk with leaf pins once a gate or a root buffer hangs on it. The clock port's net is left out,
# because the wire to a gate on it slowed the edge that the core's driver gives the whole tree, and
# so is every net that feeds a capture gate, whose registers' arrival was just set.
set core_root [[$block findBTerm clk_core] getNet]
set taps {}
foreach entry [tree_nets $core_root] {
  lassign $entry net inversions
  set driver [$net getFirstDriverInst]
  if {$inversions % 2 != 0 || $driver eq "NULL" || [$driver findITerm Y] eq "NULL"
      || [drives_clock_pins $net]} {
    continue
  }
  set feeds_capture 0
  foreach capture $::capture_gates {
    if {[[$capture findITerm CLK] getNet] eq $net} {
      set feeds_capture 1
    }
  }
  if {!$feeds_capture} {
    lassign [$driver getLocation] x y
    lappend taps [list $net $x $y]
  }
}

# Put a port's gates beside a tap, a row apart, with their buffers beside them, and repeat each
# bank's wire from the gate's buffer to its pin buffers every repeater span, first along x, then
# along y
proc place_branch {gates x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [expr {round(0.27 * $dbu)}]
  set index 0
  foreach gate $gates {
    set gate_y [expr {$y + $index * $row}]
    $gate setLocation $x $gate_y
    $gate setPlacementStatus PLACED
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set start_x [expr {$x + round(2.0 * $dbu)}]
    $buffer setLocation $start_x $gate_y

    # Take out the repeaters of an earlier place
    set net [[$buffer findITerm Y] getNet]
    while 1 {
      set repeater ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *_repeater_* [[$iterm getInst] getName]]} {
          set repeater [$iterm getInst]
        }
      }
      if {$repeater eq ""} {
        break
      }
      set repeated [[$repeater findITerm Y] getNet]
      set loads {}
      foreach iterm [$repeated getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $repeated
      foreach iterm $loads {
        $iterm connect $net
      }
    }
    set pin_buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pin_buffers [$iterm getInst]
      }
    }

    # Repeat the wire to the middle of the pin buffers
    set pins_x 0
    set pins_y 0
    foreach pin_buffer $pin_buffers {
      lassign [$pin_buffer getLocation] pin_x pin_y
      incr pins_x [expr {$pin_x / [llength $pin_buffers]}]
      incr pins_y [expr {$pin_y / [llength $pin_buffers]}]
    }
    set run [expr {$pins_x - $start_x}]
    set rise [expr {$pins_y - $gate_y}]
    set length [expr {abs($run) + abs($rise)}]
    set segments [expr {int(ceil(double($length) / $dbu / $::repeater_span))}]
    set driver $buffer
    for {set step 1} {$step < $segments} {incr step} {
      set along [expr {$step * $length / $segments}]
      set repeater [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_repeater_$step]
      set repeated [[$driver findITerm Y] getNet]
      set net [odb::dbNet_create $block [$repeater getName]_net]
      foreach pin_buffer $pin_buffers {
        [$pin_buffer findITerm A] disconnect
        [$pin_buffer findITerm A] connect $net
      }
      [$repeater findITerm A] connect $repeated
      [$repeater findITerm Y] connect $net
      if {$along <= abs($run)} {
        $repeater setLocation [expr {$start_x + ($run < 0 ? -$along : $along)}] $gate_y
      } else {
        $repeater setLocation $pins_x [expr {$gate_y + ($rise < 0 ? -1 : 1) * ($along - abs($run))}]
      }
      $repeater setPlacementStatus PLACED
      set driver $repeater
    }
    incr index
  }
}

# Build each bank's branch below its gate: the gate's buffer and a pin buffer beside each clock pin
set bank_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin gate_name
  dict lappend bank_pins $gate_name [list $pin [[$block findInst $inst_name] findITerm $pin]]
}
set port_gates [dict create rclk {} wclk {}]
set port_pins [dict create rclk {} wclk {}]
set pins_x 0
set pins_y 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin
  set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  incr pins_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $::macro_clock_pins]}]
  incr pins_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $::macro_clock_pins]}]
}
dict for {gate_name entries} $bank_pins {
  set gate [$block findInst $gate_name]
  set port [lindex $entries 0 0]
  set index [llength [dict get $port_gates $port]]
  set buffer [odb::dbInst_create $block $bank_master macro_${port}_bank_$index]
  set net [odb::dbNet_create $block [$buffer getName]_net]
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setPlacementStatus PLACED
  dict lappend port_gates $port $gate

  foreach entry $entries {
    set iterm [lindex $entry 1]
    set box [$iterm getBBox]
    set pin_buffer [odb::dbInst_create $block $pin_master macro_${port}_pin_[llength [dict get $port_pins $port]]]
    set pin_net [odb::dbNet_create $block [$pin_buffer getName]_net]
    [$pin_buffer findITerm A] connect $net
    [$pin_buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    $pin_buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $pin_buffer setPlacementStatus PLACED
    dict lappend port_pins $port $iterm
  }
}

# Largest clock slew at the slow corner on the input pins of some nets, and of the nets below them
# through buffers
proc clock_slew {nets} {
  set worst 0.0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && [string match macro_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $worst
}

# Largest clock slew at the pins of a tap net, without going below it
proc tap_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Hang a port's gates on a tap, straight or through a root buffer beside the tap's driver
proc hang_gates {port gates source tap_x tap_y rooted} {
  set block [ord::get_db_block]
  set root [$block findInst macro_${port}_root]
  if {$root ne "NULL"} {
    odb::dbNet_destroy [[$root findITerm Y] getNet]
    odb::dbInst_destroy $root
  }
  set net $source
  if {$rooted} {
    set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] macro_${port}_root]
    set net [odb::dbNet_create $block macro_${port}_root_net]
    [$root findITerm A] connect $source
    [$root findITerm Y] connect $net
    $root setLocation $tap_x $tap_y
    $root setPlacementStatus PLACED
  }
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
  }
  estimate_parasitics -placement
}

# Swap a cell's master, also on a cell that the repairs must keep
proc swap_master {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

# Size a tap's driver up, one drive step at a time, until the pins of the tap net see no more than a
# limit at the slow corner. Returns the driver's master before, so that a try can be undone.
proc size_tap_driver {net limit} {
  set driver [$net getFirstDriverInst]
  set before [[$driver getMaster] getName]
  set ladders {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}}
  while {[tap_slew $net] > $limit} {
    if {![regexp {^(BUF|INV)x([0-9a-z]+)_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> kind drive flavour]} {
      break
    }
    set ladder [dict get $ladders $kind]
    set step [lsearch -exact $ladder $drive]
    if {$step < 0 || $step == [llength $ladder] - 1} {
      break
    }
    swap_master $driver ${kind}x[lindex $ladder [expr {$step + 1}]]_$flavour
    estimate_parasitics -placement
  }
  return $before
}

# Try every tap within reach in three ways: the gates beside the tap's driver, or in the middle of
# the macros' clock pins, hung straight on the tap or through a root buffer beside its driver. Keep
# the way whose pins' mean arrival at the fast corner, where the macros' hold binds, comes nearest
# the port's target with a price on the tap's distance. No clock pin below the tap may see more than
# the slew target at the slow corner, nor a pin of the tap net more than that or than before. A tap
# whose pins see more once the gates hang on it has its driver sized up first, as the sizing of the
# tree cells below would do anyway, because in release 4.0's first layout that limit alone turned the
# write gates away from the trunk's first branch and left the write lead at 22.7 ps at FF. Gates on
# the trunk slow the whole tree a little, so the registers are measured each time.
set slew_target 50.0
foreach port {rclk wclk} {
  set gates [dict get $port_gates $port]
  set pins [dict get $port_pins $port]
  set best {}
  set best_cost -1
  foreach tap $taps {
    lassign $tap source tap_x tap_y
    set distance [expr {(abs($tap_x - $pins_x) + abs($tap_y - $pins_y)) / double($dbu)}]
    if {$distance > $::tap_reach} {
      continue
    }
    foreach gate $gates {
      [$gate findITerm CLK] disconnect
    }
    estimate_parasitics -placement
    set tap_limit [expr {max($slew_target, [tap_slew $source])}]
    foreach {beside rooted} {1 0 0 0 0 1} {
      if {$beside} {
        place_branch $gates $tap_x $tap_y
      } else {
        place_branch $gates $pins_x $pins_y
      }
      hang_gates $port $gates $source $tap_x $tap_y $rooted
      set driver_before [size_tap_driver $source $tap_limit]
      set driver_master [[[$source getFirstDriverInst] getMaster] getName]
      set register_mean [register_arrival fast]
      set target [expr {$port eq "wclk" ? $register_mean - $write_advance : $register_mean}]
      set arrival 0.0
      foreach iterm $pins {
        set pin [get_pins [[$iterm getInst] getName]/$port]
        set arrival [expr {$arrival + [rising_arrival $pin clk_core fast] / [llength $pins]}]
      }
      set below {}
      foreach gate $gates {
        lappend below [[$gate findITerm GCLK] getNet]
      }
      if {$rooted} {
        lappend below [[[$block findInst macro_${port}_root] findITerm Y] getNet]
      }
      set slew [clock_slew $below]
      set way [expr {$beside ? "beside it" : ($rooted ? "through a root" : "straight")}]
      set cost [expr {abs($arrival - $target) + $::distance_price * $distance}]
      puts [format "cts finish: %s on %s, %s: %.1f ps, target %.1f ps, slew %.1f ps below, %.1f ps on the\
        tap (up to %.1f), driver %s" $port [$source getName] $way $arrival $target $slew [tap_slew $source] \
        $tap_limit $driver_master]
      if {$slew <= $slew_target && [tap_slew $source] <= $tap_limit + 0.5
          && ($best_cost < 0 || $cost < $best_cost)} {
        set best [list $source $tap_x $tap_y $beside $rooted $way $arrival $target $slew $driver_master]
        set best_cost $cost
      }

      # Undo the driver's sizing until a way is chosen
      swap_master [$source getFirstDriverInst] $driver_before
      estimate_parasitics -placement
    }
  }
  if {$best eq ""} {
    error "cts finish: no tap of clk_core's tree serves the macros' $port within the slew target"
  }
  lassign $best source tap_x tap_y beside rooted way arrival target slew driver_master
  if {$beside} {
    place_branch $gates $tap_x $tap_y
  } else {
    place_branch $gates $pins_x $pins_y
  }
  hang_gates $port $gates $source $tap_x $tap_y $rooted
  swap_master [$source getFirstDriverInst] $driver_master
  estimate_parasitics -placement
  puts [format "cts finish: macro %s ports at %.1f ps at the fast corner, target %.1f ps, gates on %s %s,\
    largest slew %.1f ps" $port $arrival $target [$source getName] $way $slew]
}

# Keep the pins of each trunk net at least the trunk spacing apart in x or y, moving tree cells and
# gates that stand closer to a pin of their input net. The router joins two pins of a net in one
# gcell, or in neighbouring ones, on M2 to M4 whatever the net's layer range, as it did between a
# clock gate and the root buffer of its subtree beside it. Two gcells of 0.57 um apart, the router
# must rise to M5 between them; the spacing leaves 0.36 um more for legalization. A moved cell takes
# the free place nearest its own loads.
set ::trunk_spacing [expr {round(1.5 * $dbu)}]

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc too_close {x y points} {
  foreach point $points {
    lassign $point px py
    if {max(abs($x - $px), abs($y - $py)) < $::trunk_spacing} {
      return 1
    }
  }
  return 0
}

# Close pairs of pins on trunk nets, as a list of net names
proc close_trunks {} {
  lassign [classify_clock_nets] trunks leaves mixed
  set close {}
  foreach net $trunks {
    set points {}
    foreach iterm [$net getITerms] {
      lassign [pin_point $iterm] x y
      if {[too_close $x $y $points]} {
        lappend close [$net getName]
        break
      }
      lappend points [list $x $y]
    }
  }
  return $close
}

proc spread_trunk_pins {stage} {
  set block [ord::get_db_block]
  set moved 0
  for {set round 0} {$round < 4} {incr round} {
    set moved_now 0
    lassign [classify_clock_nets] trunks leaves mixed
    foreach net $trunks {
      set points {}
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        } else {
          lappend points [pin_point $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $loads] {
        set inst [$iterm getInst]
        lassign [pin_point $iterm] x y
        if {![too_close $x $y $points] || !([clock_tree_cell $inst] || [clock_gate_cell $inst])} {
          lappend points [list $x $y]
          continue
        }

        # Aim at the middle of the cell's own loads, or stay put for a cell without any
        set output_net [[$inst findITerm [expr {[clock_gate_cell $inst] ? "GCLK" : "Y"}]] getNet]
        set aim_x $x
        set aim_y $y
        set count 0
        if {$output_net ne "NULL"} {
          set sum_x 0
          set sum_y 0
          foreach load [$output_net getITerms] {
            if {[$load isInputSignal]} {
              lassign [pin_point $load] load_x load_y
              incr sum_x $load_x
              incr sum_y $load_y
              incr count
            }
          }
          if {$count > 0} {
            set aim_x [expr {$sum_x / $count}]
            set aim_y [expr {$sum_y / $count}]
          }
        }
        set best ""
        set best_cost -1
        foreach step {1 2 3} {
          set reach [expr {$step * $::trunk_spacing}]
          foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
            set new_x [expr {$x + $dx * $reach}]
            set new_y [expr {$y + $dy * $reach}]
            if {[too_close $new_x $new_y $points]} {
              continue
            }
            set cost [expr {abs($new_x - $aim_x) + abs($new_y - $aim_y) + abs($new_x - $x) + abs($new_y - $y)}]
            if {$best_cost < 0 || $cost < $best_cost} {
              set best [list $new_x $new_y]
              set best_cost $cost
            }
          }
          if {$best ne ""} {
            break
          }
        }
        if {$best eq ""} {
          lappend points [list $x $y]
          continue
        }
        lassign $best new_x new_y
        lassign [$inst getLocation] inst_x inst_y
        $inst setLocation [expr {$inst_x + $new_x - $x}] [expr {$inst_y + $new_y - $y}]
        $inst setPlacementStatus PLACED
        lappend points $best
        incr moved_now
      }
    }
    incr moved $moved_now
    if {$moved_now == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set close [close_trunks]
  puts "cts finish: $stage, $moved tree cells and gates moved apart on trunk nets, [llength $close] trunk\
    nets with pins closer than [expr {$::trunk_spacing / double([$block getDbUnitsPerMicron])}] um: $close"
}

spread_trunk_pins "after the macro branches"

# Keep the branches' buffers from the repairs, now that they stand
foreach inst [$block getInsts] {
  if {[string match macro_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Report the macro branches' clock arrival against the registers', and the write lead
estimate_parasitics -placement
set registers(fast) [register_arrival fast]
puts [format "cts finish: registers of clk_core at %.1f ps on average at the fast corner" $registers(fast)]
set write_arrival 0.0
set write_pins 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin gate
  set arrival [rising_arrival [get_pins $inst_name/$pin] clk_core fast]
  puts [format "cts finish: %s/%s at %.1f ps, its gate's clock at %.1f ps" $inst_name $pin $arrival \
    [rising_arrival [get_pins $gate/CLK] clk_core fast]]
  if {$pin eq "wclk"} {
    set write_arrival [expr {$write_arrival + $arrival}]
    incr write_pins
  }
}
puts [format "cts finish: write lead %.1f ps at the fast corner" \
  [expr {$registers(fast) - $write_arrival / $write_pins}]]

# Delay clk_cfg at its root until its registers' mean arrival at the slow corner meets that of
# clk_core, because the two clocks are synchronous and timed together. Its own tree is far shorter.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set root [[$block findBTerm clk_cfg] getNet]
set delays 0
set delay_buffers {}
while 1 {
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
  if {$gap < 10.0 || $delays >= 24} {
    break
  }
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block $delay_master clk_cfg_delay_$delays]
  set net [odb::dbNet_create $block clk_cfg_delay_net_$delays]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - $::trunk_spacing - [$delay_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  lappend delay_buffers $buffer
  incr delays
}
foreach buffer $delay_buffers {
  $buffer setDoNotTouch 1
}
puts [format "cts finish: %d delay buffers at the root of clk_cfg, %.1f ps from clk_core's mean arrival" \
  $delays $gap]
if {$gap >= 10.0} {
  error "cts finish: clk_cfg stays $gap ps ahead of clk_core"
}

# Stop on a trunk that also drives clock pins, now that every cell of the tree is hung
stop_on_mixed_clock_nets "cts finish"
spread_trunk_pins "after the clk_cfg delay"

# Time the built tree: port budgets now count from the registers' mean clock arrival
source $::env(VANTH_FLOW_SDC)
estimate_parasitics -placement

# Size the tree cells again for the loads that the macro branches and the clk_cfg delay added
size_tree_cells 42.0 "after the macro branches"

puts "cts finish: clock latency and skew after the tree"
catch {report_clock_latency}
report_clock_skew -corner slow

# Order the scan chains by leaf cluster, now that the tree stands
source [file join [file dirname [info script]] scan_reorder.tcl]

# Repair setup, then sort the endpoints under the hold margin. Hold is repaired once, after global
# routing, because the routed clock scatters each register by a few ps, and endpoints repaired to
# the margin here took a second round of buffers there (1,171 and 777 buffers against 1,699 once).
repair_timing_helper -setup
source [file join [file dirname [info script]] hold_classes.tcl]
report_hold_classes $::env(HOLD_SLACK_MARGIN)
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
set close [close_trunks]
puts "cts finish: after legalization, [llength $close] trunk nets with pins closer than the trunk spacing: $close"
estimate_parasitics -placement

puts "cts finish: worst slack after repair, setup (slow corner binds) and hold (fast corner binds)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Count the hold buffers by class and time the macro clock gates' enables
report_hold_buffer_classes
source [file join [file dirname [info script]] macro_gates.tcl]
report_macro_gates "the tree step"
