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

# Late arrival of a clock's rising edge at a pin, at the slow corner
proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "cts finish: no rising arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

# Clock each macro from a strong buffer of its own beside its clock pins. Its input is the net of
# the register tree whose arrival, with the buffer's own delay and a price on distance, comes
# nearest the registers' mean arrival, so that the macro is clocked with the registers. The tree
# builder would put the macros on a tree of their own.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
set target [mean_clock_arrival clk_core slow]
set macro_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_buffer_delay 35.0
set distance_price 0.5
set dbu [$block getDbUnitsPerMicron]

set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend macro_pins $inst_name [list $pin $net_name]
}
set candidates [dict create]
set index 0
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  set root [$block findNet [lindex $pins 0 1]]
  set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set source NULL
  set best_cost -1
  if {![dict exists $candidates [$root getName]]} {
    dict set candidates [$root getName] [tree_nets $root]
  }
  foreach entry [dict get $candidates [$root getName]] {
    lassign $entry net inversions
    set driver [$net getFirstDriverInst]
    if {$inversions % 2 != 0 || $driver eq "NULL" || [$driver findITerm Y] eq "NULL"} {
      continue
    }
    set arrival [rising_arrival [get_pins [$driver getName]/Y] [$root getName]]
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $macro_buffer_delay - $target) + $distance_price * $distance}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set source $net
      set best_cost $cost
    }
  }
  if {$source eq "NULL"} {
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect $root
    }
    puts "cts finish: $inst_name finds no net of its clock's tree, and goes back on [$root getName]"
    continue
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "cts finish: %s clocked by %s from %s (cost %.1f)" $inst_name [$buffer getName] \
    [$source getName] $best_cost]
  incr index
}

# Report the macros' clock arrival against the registers'
estimate_parasitics -placement
puts [format "cts finish: registers of clk_core at %.1f ps on average at the slow corner" $target]
foreach {inst_name pins} $macro_pins {
  set pin [get_pins [[$block findInst $inst_name] getName]/[lindex $pins 0 0]]
  puts [format "cts finish: %s/%s at %.1f ps, from %s" $inst_name [lindex $pins 0 0] \
    [rising_arrival $pin clk_core] [[[[$block findInst $inst_name] findITerm [lindex $pins 0 0]] getNet] getName]]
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
report_clock_skew -corner fast

# Repair setup and hold, then legalize with the padding in place
repair_timing_helper
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts finish: worst slack after repair, setup (slow corner binds) and hold (fast corner binds)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
