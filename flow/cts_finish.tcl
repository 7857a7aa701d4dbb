# Vanth-STB clock tree finish

set block [ord::get_db_block]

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

# Clock each macro port from a strong buffer of its own beside its clock pin. Its input is the net of
# the register tree whose arrival at the fast corner, with the buffer's own delay and a price on
# distance, comes nearest the port's target. The tree builder would put the macros on a tree of
# their own.
#
# The read port is clocked with the registers, because its address paths bind setup. The write port
# is clocked earlier by the write advance, because its data, mask and address come straight from
# registers and the macro's view asks for 50 ps of hold at every corner. At the fast corner those
# registers switch about 31 ps after their clock, and 8 ps of hold uncertainty and the flow's hold
# margin come on top, which leaves about 30 ps to clear by delay cells on each of 140 pins a macro.
# Moving the clock instead costs only setup, and the write paths keep over 500 ps of it at the slow
# corner.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
source $::env(CLOCK_TREE_REPAIR_TCL)
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk_core fast]
set write_advance 75.0
set macro_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_buffer_delay 25.0
set distance_price 0.3
set dbu [$block getDbUnitsPerMicron]

set candidates [dict create]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $root_name]
  set target [expr {$pin eq "wclk" ? $register_mean - $write_advance : $register_mean}]
  set box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $candidates $root_name]} {
    set arrivals {}
    foreach tree_entry [tree_nets $root] {
      lassign $tree_entry net inversions
      set driver [$net getFirstDriverInst]
      if {$inversions % 2 != 0 || $driver eq "NULL" || [$driver findITerm Y] eq "NULL"} {
        continue
      }
      lappend arrivals [list $net $driver [rising_arrival [get_pins [$driver getName]/Y] $root_name fast]]
    }
    dict set candidates $root_name $arrivals
  }
  set source NULL
  set best_cost -1
  foreach candidate [dict get $candidates $root_name] {
    lassign $candidate net driver arrival
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $macro_buffer_delay - $target) + $distance_price * $distance}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set source $net
      set best_cost $cost
    }
  }
  if {$source eq "NULL"} {
    [$inst findITerm $pin] connect $root
    puts "cts finish: $inst_name/$pin finds no net of its clock's tree, and goes back on $root_name"
    continue
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "cts finish: %s/%s clocked by %s from %s (cost %.1f)" $inst_name $pin [$buffer getName] \
    [$source getName] $best_cost]
  incr index
}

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
# Their slow edges are what a hold path wants, and the repair heeds slew and load limits.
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
