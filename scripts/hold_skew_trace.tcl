# Clock tree, hold endpoints and hold buffers of one layout

set layout $::env(TRACE_LAYOUT)
set output $::env(TRACE_OUTPUT)
set spef [expr {[info exists ::env(TRACE_SPEF)] ? $::env(TRACE_SPEF) : ""}]
puts "hold skew trace: $layout"

# Stop on a missing input
set inputs [list $layout]
if {$spef eq "placement"} {
  set inputs [concat $inputs [list $::env(TRACE_WIRE_RC) $::env(TRACE_SDC)] $::env(TRACE_LIBS)]
} elseif {$spef ne ""} {
  set inputs [concat $inputs [list $spef $::env(TRACE_SDC)] $::env(TRACE_LIBS)]
}
foreach path $inputs {
  if {![file isfile $path]} {
    puts "hold skew trace: FAIL missing input $path"
    exit 1
  }
}

if {$spef ne ""} {
  foreach library $::env(TRACE_LIBS) {
    read_liberty $library
  }
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $output w]
puts $file "layout $layout"

# List the hold buffers by the name that hold repair gives them
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $file [format "hold %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend holds $inst
  }
}
puts "hold skew trace: [llength $holds] hold buffers"

# List the spare cells, whose clusters stand fixed before placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    puts $file [format "spare %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Stop here for a stage database, which only tells which repair added each buffer
if {$spef eq ""} {
  close $file
  exit 0
}

# Take the extracted parasitics, or the flow's own placement estimate for a stage database
if {$spef eq "placement"} {
  source $::env(TRACE_WIRE_RC)
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
puts $file "corner $::env(TRACE_CORNER)"

# Write the worst setup and hold slack of the corner
foreach {kind delay} {setup max hold min} {
  with_output_to_variable text {report_worst_slack -$delay -digits 3}
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    puts "hold skew trace: FAIL no worst $kind slack"
    exit 1
  }
  puts $file "worst $kind $slack"
}

# Rising edge at a clock pin, midway between early and late, in ps. An inverted branch carries it as a fall.
proc rising_midway {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach clock {clk_core clk_cfg} {
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
      if {$rise_early eq "---"} {
        set rise_early $fall_early
        set rise_late $fall_late
      }
      return [list $clock [expr {($rise_early + $rise_late) / 2.0}]]
    }
  }
  return {}
}

# Driving instance of a pin's net, or the port's name
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return -
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [[$driver getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return port:[$bterm getName]
  }
  return -
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {double([$wire getLength]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Write every cell that passes a clock on, with its parent, arrivals, input slew and output net
set cells 0
set sinks 0
foreach inst [$block getInsts] {
  set clock_inputs {}
  set clock_output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend clock_inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      set clock_output $iterm
    }
  }
  set name [$inst getName]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  foreach clock_input $clock_inputs {
    set input_pin [get_pins $name/[[$clock_input getMTerm] getName]]
    set arrival [rising_midway $input_pin]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival clock input_time
    if {$clock_output ne ""} {
      set output_arrival [rising_midway [get_pins $name/[[$clock_output getMTerm] getName]]]
      set net [$clock_output getNet]
      set fanout [expr {[llength [$net getITerms]] - 1}]
      puts $file [format "cell %s %s %s %.3f %.3f %s %.2f %.2f %.2f %d %.2f" $name [$master getName] $clock \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [driver_of $clock_input] $input_time \
        [lindex $output_arrival 1] [expr {[get_property $input_pin slew_max]}] $fanout [wire_length $net]]
      incr cells
    } else {
      set kind [expr {[$master isBlock] ? "macro" : ([string match spare_* $name] ? "spare" : "register")}]
      puts $file [format "sink %s %s %s %s %.3f %.3f %.2f %.2f %.2f" [get_full_name $input_pin] $kind $clock \
        [driver_of $clock_input] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $input_time \
        [get_property $input_pin slew_max] [wire_length [$clock_input getNet]]]
      incr sinks
    }
  }
}
puts "hold skew trace: $cells clock tree cells, $sinks clock sinks"

# Write the worst hold path of every endpoint, with the hold buffers on it and their delay
proc path_line {tag path_end} {
  set points [$path_end points]
  set start [[lindex $points 0] pin]
  set buffers {}
  set buffer_delay 0.0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set inst [$pin instance]
    if {$inst ne "NULL" && [regexp {^hold[0-9]+$} [get_full_name $inst]] && $previous ne ""
        && [get_property $pin direction] eq "output"} {
      lappend buffers [get_full_name $inst]
      set buffer_delay [expr {$buffer_delay + [$point arrival] - [$previous arrival]}]
    }
    set previous $point
  }
  set launch [$path_end startpoint_clock]
  set capture [$path_end endpoint_clock]
  set start_name [get_full_name $start]
  if {[get_ports -quiet $start_name] ne ""} {
    set start_name port:$start_name
  }
  return [format "%s %s %s %s %s %.3f %.3f %.3f %s" $tag [get_full_name [$path_end pin]] $start_name \
    [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] \
    [expr {[$path_end slack] * 1e12}] [expr {[$path_end clk_skew] * 1e12}] [expr {$buffer_delay * 1e12}] \
    [expr {[llength $buffers] ? [join $buffers ,] : "-"}]]
}
set ends [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1]
foreach path_end $ends {
  puts $file [path_line endpoint $path_end]
}
puts "hold skew trace: [llength $ends] endpoints"

# Write the worst hold path through each hold buffer, which names the endpoint it serves
foreach inst $holds {
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A]] 0]
  if {$path_end eq ""} {
    puts $file "through [$inst getName] -"
    continue
  }
  puts $file [path_line "through [$inst getName]" $path_end]
}
close $file
puts "hold skew trace: wrote $output"
