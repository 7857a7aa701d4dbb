# Vanth-STB hold endpoints by class

# Class of a hold path: scan shift, macro inputs, paths from input ports, paths inside one clock
# or paths between the clocks
proc hold_class {path_end} {
  set pin [$path_end pin]
  set inst [$pin instance]
  set port [get_name [$pin port]]
  set launch [get_name [$path_end startpoint_clock]]
  set capture [get_name [$path_end endpoint_clock]]
  set start [get_full_name [[lindex [$path_end points] 0] pin]]
  if {[[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} {
    return macro
  } elseif {[get_ports -quiet $start] ne ""} {
    return ports
  } elseif {$port eq "SI"} {
    return scan
  } elseif {$launch ne $capture} {
    return between
  } elseif {$capture eq "clk_cfg"} {
    return clk_cfg
  }
  return clk_core
}

# Sort the endpoints under the hold margin by class, with the clock skew on each class's worst paths
proc report_hold_classes {margin_ps} {
  set ends [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $margin_ps]
  set classes {scan macro ports clk_core clk_cfg between}
  foreach class $classes {
    set count($class) 0
    set worst($class) {}
  }
  foreach path_end $ends {
    set class [hold_class $path_end]
    incr count($class)
    lappend worst($class) [list [expr {[$path_end slack] * 1e12}] [expr {[$path_end clk_skew] * 1e12}] \
      [get_full_name [$path_end pin]]]
  }
  puts [format "hold classes: %d endpoints under %.1f ps of hold slack" [llength $ends] $margin_ps]
  puts [format "  %-9s %9s %11s %15s  %s" class endpoints "worst (ps)" "skew, worst 20" "worst endpoint"]
  foreach class $classes {
    if {$count($class) == 0} {
      puts [format "  %-9s %9d" $class 0]
      continue
    }
    set sorted [lsort -real -index 0 $worst($class)]
    set skews {}
    foreach entry [lrange $sorted 0 19] {
      lappend skews [lindex $entry 1]
    }
    set mean [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
    puts [format "  %-9s %9d %11.1f %7.1f %7.1f  %s" $class $count($class) [lindex $sorted 0 0] $mean \
      [tcl::mathfunc::max {*}$skews] [lindex $sorted 0 2]]
  }
}

# Count the hold buffers by the class of the worst hold path through each, which names the endpoint
# that it serves. Hold repair names its buffers hold<n>.
proc report_hold_buffer_classes {} {
  set classes {scan macro ports clk_core clk_cfg between none}
  foreach class $classes {
    set count($class) 0
  }
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    incr total
    set path_end [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A]] 0]
    if {$path_end eq ""} {
      incr count(none)
      continue
    }
    incr count([hold_class $path_end])
  }
  puts "hold buffers: $total by the class of the worst hold path through each"
  foreach class $classes {
    puts [format "  %-9s %9d" $class $count($class)]
  }
}
