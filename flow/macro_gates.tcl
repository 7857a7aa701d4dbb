# Vanth-STB macro clock gate report

# Clock gates that head the macro branches, found from the macros' clock pins up through buffers
proc macro_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [$net getFirstDriverInst]
      while {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set driver [[[$driver findITerm A] getNet] getFirstDriverInst]
      }
      if {$driver ne "NULL" && [regexp {^ICG} [[$driver getMaster] getName]]
          && [lsearch -exact $gates [$driver getName]] < 0} {
        lappend gates [$driver getName]
      }
    }
  }
  return [lsort $gates]
}

# Worst slack of the checks at one pin, in ps, or "-" where no path reaches it
proc pin_slack {pin delay corner} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
  if {$path_end eq ""} {
    return -
  }
  return [format %.1f [expr {[$path_end slack] * 1e12}]]
}

# Report each macro gate's enable setup at the slow corner and hold at the fast one in the
# functional mode, its clock arrival and slew at the slow corner, and the largest slew at the
# macro clock pins. The enable check is the gate cell's own setup and hold against its clock.
proc report_macro_gates {stage} {
  set_case_analysis 0 [get_ports scan_en]
  set gates [macro_clock_gates]
  if {[llength $gates] != 8} {
    error "macro gates: [llength $gates] clock gates found at the macros, not 8"
  }
  puts "macro gates at $stage, functional mode (ps)"
  puts [format "  %-46s %11s %10s %12s %10s" gate "setup, SS" "hold, FF" "clock, SS" "slew, SS"]
  foreach gate $gates {
    set clock_pin [get_pins $gate/CLK]
    with_output_to_variable text {report_arrival -scene slow -digits 1 $clock_pin}
    set arrival -
    regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival
    puts [format "  %-46s %11s %10s %12s %10.1f" $gate [pin_slack [get_pins $gate/ENA] max slow] \
      [pin_slack [get_pins $gate/ENA] min fast] $arrival [get_property $clock_pin slew_max]]
  }
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin {rclk wclk} {
        set worst [expr {max($worst, [get_property [get_pins [$inst getName]/$pin] slew_max])}]
      }
    }
  }
  puts [format "  largest slew at a macro clock pin %.1f ps" $worst]
  unset_case_analysis [get_ports scan_en]
}
