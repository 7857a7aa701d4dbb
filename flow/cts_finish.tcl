# Vanth-STB clock tree finish

set block [ord::get_db_block]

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

# Clock the macros' read ports and their write ports each from a root buffer of their own, which
# drives a buffer at the middle of each macro column, with a strong buffer beside every clock pin. The
# root's input is a net of the register tree, driven within the tap reach of the root, whose arrival
# with the buffers' delay as built and a price on distance comes nearest the port's target. The tree
# builder would put the macros on a tree of their own, and sixteen buffers hung straight on the tree
# delayed the clock gates beside their taps by up to 40 ps.
#
# The column buffers and the tap reach keep every net of the macro branch short enough for the clock
# transition limit. One root driving all eight pin buffers spread 140 um of wire over both columns,
# and the write root, hung on the tree's first net from the south pin, made that net 133 um long and
# saw 90 ps at the slow corner.
#
# The read ports are clocked with the registers, because their address paths bind setup. The write
# ports are clocked earlier by the write advance, because their data, mask and address come straight
# from registers and the macro's view asks for 50 ps of hold at every corner. At the fast corner
# those registers switch about 31 ps after their clock, and 8 ps of hold uncertainty and the flow's
# hold margin come on top, which leaves about 30 ps to clear by delay cells on each of 140 pins a
# macro. Moving the clock instead costs only setup, and the write paths keep over 500 ps of it at
# the slow corner.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
source $::env(CLOCK_TREE_REPAIR_TCL)
estimate_parasitics -placement
set write_advance 75.0
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set column_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::distance_price 0.3
set ::tap_reach 50.0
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

# Taps of the register tree. The clock port's net is left out, because the wire to a root buffer on
# it slowed the edge that the core's driver gives the whole tree.
set core_root [[$block findBTerm clk_core] getNet]
set taps {}
foreach entry [tree_nets $core_root] {
  lassign $entry net inversions
  set driver [$net getFirstDriverInst]
  if {$inversions % 2 != 0 || $driver eq "NULL" || [$driver findITerm Y] eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend taps [list $net $x $y [get_pins [$driver getName]/Y]]
}

# Tap within reach that brings a port nearest its target, given the delay of its buffers and their wires
proc best_tap {taps scene delays target root_x root_y} {
  set best {}
  set best_cost -1
  foreach tap $taps {
    lassign $tap net x y pin
    set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$distance > $::tap_reach} {
      continue
    }
    set arrival [rising_arrival $pin clk_core $scene]
    set cost [expr {abs($arrival + $delays - $target) + $::distance_price * $distance}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best [list $net $arrival]
      set best_cost $cost
    }
  }
  return $best
}

# The read ports are judged at the slow corner, where their address paths bind, and the write ports
# at the fast corner, where their hold binds
set registers(slow) [register_arrival slow]
set registers(fast) [register_arrival fast]
foreach {port scene delays} {rclk slow 180.0 wclk fast 110.0} {
  set pins {}
  set columns [dict create]
  set sum_x 0
  set sum_y 0
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin root_name
    if {$pin ne $port} {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins [list $iterm $x $y]
    dict lappend columns $x [list $iterm $x $y]
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $pins] == 0} {
    continue
  }
  set root_x [expr {$sum_x / [llength $pins]}]
  set root_y [expr {$sum_y / [llength $pins]}]
  set target [expr {$port eq "wclk" ? $registers($scene) - $write_advance : $registers($scene)}]
  lassign [best_tap $taps $scene $delays $target $root_x $root_y] source tap_arrival
  if {$source eq ""} {
    error "cts finish: no net of clk_core's tree for the macros' $port"
  }

  set root [odb::dbInst_create $block $root_master macro_${port}_root]
  set root_net [odb::dbNet_create $block macro_${port}_root_net]
  [$root findITerm A] connect $source
  [$root findITerm Y] connect $root_net
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  set index 0
  set column 0
  dict for {column_x entries} $columns {
    set column_y 0
    foreach entry $entries {
      incr column_y [lindex $entry 2]
    }
    set column_y [expr {$column_y / [llength $entries]}]
    set column_buffer [odb::dbInst_create $block $column_master macro_${port}_column_$column]
    set column_net [odb::dbNet_create $block macro_${port}_column_net_$column]
    [$column_buffer findITerm A] connect $root_net
    [$column_buffer findITerm Y] connect $column_net
    $column_buffer setLocation $column_x $column_y
    $column_buffer setPlacementStatus PLACED
    $column_buffer setDoNotTouch 1
    incr column

    foreach entry $entries {
      lassign $entry iterm x y
      set buffer [odb::dbInst_create $block $pin_master macro_${port}_buffer_$index]
      set net [odb::dbNet_create $block macro_${port}_net_$index]
      [$buffer findITerm A] connect $column_net
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      incr index
    }
  }

  # Measure the buffers' delay as built and pick the tap again with it
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set arrival 0.0
    foreach entry $pins {
      set iterm [lindex $entry 0]
      set pin [get_pins [[$iterm getInst] getName]/$port]
      set arrival [expr {$arrival + [rising_arrival $pin clk_core $scene] / [llength $pins]}]
    }
    set delays [expr {$arrival - [rising_arrival [get_pins [$root getName]/A] clk_core $scene]}]
    lassign [best_tap $taps $scene $delays $target $root_x $root_y] better tap_arrival
    puts [format "cts finish: macro %s ports at %.1f ps at the %s corner, target %.1f ps, from %s" \
      $port $arrival $scene $target [$source getName]]
    if {$better eq $source} {
      break
    }
    [$root findITerm A] disconnect
    [$root findITerm A] connect $better
    set source $better
  }
  $root setDoNotTouch 1
}
set register_mean $registers(fast)

# Report the macros' clock arrival against the registers'
estimate_parasitics -placement
puts [format "cts finish: registers of clk_core at %.1f ps on average at the fast corner" $register_mean]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin
  set pin_object [get_pins $inst_name/$pin]
  puts [format "cts finish: %s/%s at %.1f ps" $inst_name $pin [rising_arrival $pin_object clk_core fast]]
}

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
  $buffer setLocation $x $y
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

# Time the built tree: port budgets now count from the registers' mean clock arrival
source $::env(VANTH_FLOW_SDC)
estimate_parasitics -placement

# Size up each buffer or inverter of the clock trees whose loads see more than the build target at the
# slow corner, one drive step a round. The target stays 10 ps inside the constraints' 60 ps limit,
# which the routed tree must meet, because some pins came out up to 5 ps slower once routed. A clock
# gate cannot be sized, so the nets that gates drive are only reported.
set slew_target 50.0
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
    [$block findInst $name] swapMaster [[ord::get_db] findMaster ${kind}x[lindex $ladder [expr {$step + 1}]]_$flavour]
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
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [get_property $pin slew_max] > $worst_slew} {
    set worst_slew [get_property $pin slew_max]
    set worst_pin [get_full_name $pin]
  }
}
puts [format "cts finish: %d clock tree cells sized up, largest clock slew %.1f ps at %s" \
  [dict size $resized] $worst_slew $worst_pin]

puts "cts finish: clock latency and skew after the tree"
catch {report_clock_latency}
report_clock_skew -corner slow

# Order the scan chains by leaf cluster, now that the tree stands
source [file join [file dirname [info script]] scan_reorder.tcl]

# Repair setup first, since its sizing speeds up short paths too, then sort what needs hold repair
repair_timing_helper -setup
source [file join [file dirname [info script]] hold_classes.tcl]
report_hold_classes $::env(HOLD_SLACK_MARGIN)

# Repair hold with the kit's hold buffers, which the platform's bar on weak cells also takes out.
# They stay barred until the tree is built, so that it and the port buffers take none.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper -hold
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts finish: worst slack after repair, setup (slow corner binds) and hold (fast corner binds)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Count the hold buffers by class
report_hold_buffer_classes
