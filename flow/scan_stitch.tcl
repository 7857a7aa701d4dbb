# Vanth-STB scan stitching

set chain_count 8
set bin_height 2.0
set buffer_fanout 24

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
set lockup [$db findMaster DLLx1_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Trace a clock pin up through gates and buffers to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Remove the cells that drive a net and nothing else, such as a tie and its port buffer
proc remove_driver_cone {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  $driver disconnect
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [loads_of $input]] == 0 && [llength [$input getBTerms]] == 0} {
      remove_driver_cone $input
      odb::dbNet_destroy $input
    }
  }
}

# Find the synchronizer stages behind flops with an asynchronous clear, through inverters and buffers
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm RESETN] eq "NULL"} {
    continue
  }
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [loads_of $net] {
      set load [$iterm getInst]
      if {[[$load getMaster] findMTerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend first_stages [$load getName]
      } elseif {[$load findITerm A] ne "NULL" && [llength [$load getITerms]] <= 4} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
}

# Collect the scan flops with their clock and centre, leaving the spare flops out of the chains
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [centre_of $inst] x y
  lappend flops [list $inst $clock $x $y]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan stitch: only $total scan flops"
}
puts "scan stitch: $total scan flops, [llength $first_stages] synchronizer stages kept off the chain ends"

# Cut the core into strips of equal flop count, west to east
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set from [expr {$k * $total / $chain_count}]
  set to [expr {($k + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $flops $from $to]
}

# Order each strip as a U from the south edge: up its west half and down its east half, in bins of a
# few rows that alternate direction. Flops of clk_cfg go first, so a chain changes clock at most once.
set bin [expr {round($bin_height * $dbu)}]
set ordered {}
foreach chain $chains {
  set middle [lindex [lsort -integer -index 2 $chain] [expr {[llength $chain] / 2}] 2]
  set keys {}
  foreach flop $chain {
    lassign $flop inst clock x y
    set row [expr {$y / $bin}]
    set leg [expr {$x >= $middle}]
    set along [expr {$leg ? -$row : $row}]
    set across [expr {($row + $leg) % 2 ? -$x : $x}]
    set domain [expr {$clock eq "clk_core"}]
    lappend keys [list $domain $leg $along $across $flop]
  }
  foreach index {3 2 1 0} {
    set keys [lsort -integer -index $index $keys]
  }
  set chain [lmap key $keys {lindex $key 4}]

  # Keep a synchronizer stage off the end of the chain
  if {[lsearch -exact $first_stages [[lindex $chain end 0] getName]] >= 0} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  lappend ordered $chain
}

# Stitch each chain from scan_in[k] to scan_out[k], with a lockup latch where the clock changes
set lengths {}
set latches 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $ordered $k]
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: ports scan_in\[$k\] and scan_out\[$k\] are needed"
  }

  # Take the chain input behind the port's own buffer, or add one
  set net [$in_port getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } elseif {[llength $loads] == 0} {
    set in_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$k]
    [$in_buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_in_net_$k]
    [$in_buffer findITerm Y] connect $net
    lassign [centre_of [lindex $chain 0 0]] x y
    place_at $in_buffer $x $y
  } else {
    error "scan stitch: scan_in\[$k\] already drives logic"
  }

  set previous ""
  set previous_clock ""
  foreach flop $chain {
    lassign $flop inst clock
    if {$previous ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup scan_lockup_$latches]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_net_$latches]
      [$latch findITerm Q] connect $net
      lassign [centre_of $previous] x y
      place_at $latch $x $y
      puts $report "$k lockup [$latch getName]"
      incr latches
    }
    [$inst findITerm SI] connect $net
    set q [$inst findITerm QN]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block [$inst getName]_scan_qn]
    }
    set net [$q getNet]
    puts $report "$k $clock [$inst getName]"
    set previous $inst
    set previous_clock $clock
  }

  # Drive scan_out[k] from the last flop through a buffer, in place of its tie
  set out_net [$out_port getNet]
  remove_driver_cone $out_net
  if {[llength [loads_of $out_net]] > 0} {
    error "scan stitch: scan_out\[$k\] also feeds logic"
  }
  set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$k]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect $out_net
  lassign [centre_of $previous] x y
  place_at $out_buffer $x $y

  lappend lengths [llength $chain]
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: chain lengths $lengths, $latches lockup latches"
if {$longest > 1.1 * $shortest} {
  error "scan stitch: chain lengths differ by more than 10%"
}

# Split sinks by location into groups of at most the fanout, and drive each group from a buffer at
# its centre, level by level, until the root can take the rest
proc build_tree {sinks fanout master prefix} {
  set block [ord::get_db_block]
  set level 0
  while {[llength $sinks] > $fanout} {
    set groups [list $sinks]
    set axis 1
    while {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $fanout} {
      set next {}
      foreach group $groups {
        if {[llength $group] <= $fanout} {
          lappend next $group
          continue
        }
        set group [lsort -integer -index $axis $group]
        set half [expr {[llength $group] / 2}]
        lappend next [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
      }
      set groups $next
      set axis [expr {3 - $axis}]
    }
    set parents {}
    set index 0
    foreach group $groups {
      set inst [odb::dbInst_create $block $master ${prefix}_${level}_$index]
      set net [odb::dbNet_create $block ${prefix}_net_${level}_$index]
      [$inst findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      place_at $inst $x $y
      lappend parents [list [$inst findITerm A] $x $y]
      incr index
    }
    set sinks $parents
    incr level
  }
  return $sinks
}

# Spread scan_en over a buffer tree, from behind the port's own buffer if it has one
set root [[$block findBTerm scan_en] getNet]
set loads [loads_of $root]
if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
  set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set sinks {}
foreach iterm [loads_of $root] {
  lassign [centre_of [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
}
foreach flop [concat {*}$ordered] {
  set inst [lindex $flop 0]
  lassign [centre_of $inst] x y
  lappend sinks [list [$inst findITerm SE] $x $y]
}
set top [build_tree $sinks $buffer_fanout $buffer scan_en_buffer]
foreach sink $top {
  [lindex $sink 0] connect $root
}
puts "scan stitch: scan_en reaches [llength $sinks] pins through a buffer tree"

global_connect
