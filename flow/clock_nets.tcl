# Vanth-STB clock net classes

# Walk every clock from its source port through buffers, inverters and clock gates. A net that
# drives a register, latch or macro clock pin is a leaf; every other net of the tree is a trunk.
proc clock_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc clock_gate_cell {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc classify_clock_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set leaves {}
  set mixed 0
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
    set drives_sink 0
    set drives_cell 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_tree_cell $inst] || [clock_gate_cell $inst]} {
        incr drives_cell
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr drives_sink
      }
    }
    if {$drives_sink > 0} {
      lappend leaves $net
      if {$drives_cell > 0} {
        incr mixed
      }
    } elseif {$drives_cell > 0} {
      lappend trunks $net
    }
  }
  return [list $trunks $leaves $mixed]
}

# Give trunks M5 and M6 and leaves M2 to M4, through the router's own per-net layer ranges
lassign [classify_clock_nets] trunks leaves mixed
set ::net_layers [dict create M5-M6 $trunks M2-M4 $leaves]
source $::env(NET_LAYERS_TCL)
puts "clock nets: [llength $trunks] trunk nets on M5-M6, [llength $leaves] leaf nets on M2-M4,\
  $mixed leaf nets that also drive tree cells"
