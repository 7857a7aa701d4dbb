# Timing record of one corner and mode

set mode $::env(TIMING_RECORD_MODE)
set corner $::env(TIMING_RECORD_CORNER)
set layout $::env(TIMING_RECORD_LAYOUT)
set spef $::env(TIMING_RECORD_SPEF)
set sdc $::env(TIMING_RECORD_SDC)
set output $::env(TIMING_RECORD_OUTPUT)
set period $::env(VANTH_CORE_PERIOD_PS)
puts "timing record: $mode mode at $corner, period $period ps, $layout"

# Stop on a missing input
if {[llength $::env(TIMING_RECORD_LIBS)] == 0} {
  puts "timing record: FAIL no libraries for $corner"
  exit 1
}
foreach path [concat [list $layout $spef $sdc] $::env(TIMING_RECORD_LIBS)] {
  if {![file isfile $path]} {
    puts "timing record: FAIL missing input $path"
    exit 1
  }
}

# Load one corner, the routed database and its parasitics
foreach library $::env(TIMING_RECORD_LIBS) {
  read_liberty $library
}
read_db $layout
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc

set file [open $output w]
puts $file "session $mode $corner $period [get_property [get_clocks clk_core] period]"

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return macro
  }
  return cell
}

proc data_pins {path_end} {
  lmap point [sta::get_property $path_end points] {sta::get_property $point pin}
}

proc hold_buffers {path_end} {
  set count 0
  foreach pin [data_pins $path_end] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {[regexp {^hold[0-9]+$} [get_full_name $inst]] && ([string match HB* $master] || [string match BUF* $master])} {
      incr count
    }
  }
  return $count
}

proc by_slack {path_ends} {
  set pairs [lmap path_end $path_ends {list [sta::get_property $path_end slack] $path_end}]
  lmap pair [lsort -real -index 0 $pairs] {lindex $pair 1}
}

# Write every setup endpoint's worst path at the slow corner
if {$corner eq "SS"} {
  set ends [by_slack [sta::find_timing_paths -path_delay max -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]]
  foreach path_end $ends {
    set start [sta::get_property $path_end startpoint]
    set end [sta::get_property $path_end endpoint]
    puts $file "setup [sta::get_property $path_end slack] [pin_kind $start] [get_full_name $start]\
      [pin_kind $end] [get_full_name $end]"
  }
  puts "timing record: [llength $ends] setup endpoints"

  # Write the worst functional paths pin by pin, with their clock latencies and depth
  if {$mode eq "func"} {
    set worst_paths 10
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set rank 0
    set rows {}
    set clock_pins {}
    foreach path_end [lrange $ends 0 [expr {$worst_paths - 1}]] {
      incr rank
      set slack [sta::get_property $path_end slack]
      set start [sta::get_property $path_end startpoint]
      set pins [data_pins $path_end]

      # Find the launch clock pin next to the start on the full path, which runs backwards from the
      # endpoint to the clock source
      set full [[$path_end path] pins]
      set clock_pin [lindex $full [expr {[lsearch -exact $full $start] + 1}]]
      if {[$start is_top_level_port] || $clock_pin eq "" || ![sta::is_clock $clock_pin]} {
        set clock_pin ""
      }
      lappend clock_pins $clock_pin
      set capture_path [$path_end target_clk_path]
      set capture [expr {$capture_path eq "NULL" ? "none" : [sta::time_sta_ui [$capture_path arrival]]}]
      set arrival [sta::time_sta_ui [$path_end data_arrival_time]]

      set depth 0
      foreach pin $pins {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" && [$pin instance] ne [$start instance]} {
          incr depth
        }
      }
      lappend rows [list $rank $slack $arrival launch $capture $depth [get_full_name $start] \
        [get_full_name [sta::get_property $path_end endpoint]]]

      # Place each pin from the database, an instance pin at its shapes' centre
      foreach pin $pins {
        if {[$pin is_top_level_port]} {
          set box [[$block findBTerm [get_full_name $pin]] getBBox]
        } else {
          set box [[sta::sta_to_db_pin $pin] getBBox]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
        puts $file "pin $rank $slack [get_full_name $pin] [format %.3f $x] [format %.3f $y]"
      }
    }

    # Read the launch latencies only now, because a pin's arrival query releases the path ends found above
    foreach row $rows clock_pin $clock_pins {
      set launch [expr {$clock_pin eq "" ? "none" : [get_property $clock_pin arrival_max_rise]}]
      puts $file "path [join [lreplace $row 3 3 $launch]]"
    }
    puts "timing record: $rank worst paths"
  }

  # Write the worst setup path from each input group with the hold buffers on it
  foreach prefix {st_ ld0_ ld1_ dr_ready tg_ready axi_} {
    set ports [get_ports -quiet -filter "direction == input" ${prefix}*]
    if {$ports eq ""} {
      puts $file "input $prefix none"
      continue
    }
    set path_end [lindex [by_slack [sta::find_timing_paths -from $ports -path_delay max -group_path_count 1 \
      -endpoint_path_count 1]] 0]
    if {$path_end eq ""} {
      puts $file "input $prefix none"
      continue
    }
    puts $file "input $prefix [sta::get_property $path_end slack] [hold_buffers $path_end]\
      [get_full_name [sta::get_property $path_end startpoint]] [get_full_name [sta::get_property $path_end endpoint]]"
  }
}

# Write the worst hold path
set path_end [lindex [by_slack [sta::find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]] 0]
puts $file "hold [sta::get_property $path_end slack] [get_full_name [sta::get_property $path_end startpoint]]\
  [get_full_name [sta::get_property $path_end endpoint]]"

# Write the rising-edge arrival at every clk_core register, leaving out the macros and spares
if {$mode eq "func"} {
  set registers 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[pin_kind $pin] eq "macro" || [string match spare_* [get_full_name [$pin instance]]]} {
      continue
    }
    puts $file "latency [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    incr registers
  }
  puts "timing record: $registers clk_core register clock pins"
}

puts $file "end"
close $file
puts "timing record: wrote $output"
