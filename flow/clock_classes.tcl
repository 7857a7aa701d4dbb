# Vanth-STB clock net classes

proc clock_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc clock_gate_cell {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

# Split a clock net's loads into tree cells and clock gates, and the count of other clock pins
proc clock_net_loads {net} {
  set cells {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_tree_cell $inst] || [clock_gate_cell $inst]} {
      lappend cells $inst
    } else {
      incr sinks
    }
  }
  return [list $cells $sinks]
}

# True for a net that drives a register, latch or macro clock pin
proc drives_clock_pins {net} {
  return [expr {[lindex [clock_net_loads $net] 1] > 0}]
}

# Walk every clock from its source port through buffers, inverters and clock gates. A net that feeds
# a tree cell or a gate is a trunk, and a net that feeds only clock pins is a leaf. Returns the
# trunks, the leaves and the trunks that also drive clock pins.
proc classify_clock_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set leaves {}
  set mixed {}
  set visited [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    lassign [clock_net_loads $net] cells sinks
    foreach inst $cells {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {[llength $cells] > 0} {
      lappend trunks $net
      if {$sinks > 0} {
        lappend mixed $net
      }
    } elseif {$sinks > 0} {
      lappend leaves $net
    }
  }
  return [list $trunks $leaves $mixed]
}

# Stop on a trunk that also drives clock pins: its pins would need leaf wiring below M5
proc stop_on_mixed_clock_nets {stage} {
  lassign [classify_clock_nets] trunks leaves mixed
  if {[llength $mixed] > 0} {
    set names {}
    foreach net $mixed {
      lappend names [$net getName]
    }
    error "$stage: [llength $mixed] clock nets feed tree cells or gates and also drive clock pins: [join $names {, }]"
  }
  return [list $trunks $leaves]
}
