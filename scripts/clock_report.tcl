# Clock tree figures of one corner and mode

set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set layout $::env(CLOCK_REPORT_LAYOUT)
set spef $::env(CLOCK_REPORT_SPEF)
set sdc $::env(CLOCK_REPORT_SDC)
set output $::env(CLOCK_REPORT_OUTPUT)
puts "clock report: $mode mode at $corner, $layout"

# Stop on a missing input
set inputs [concat [list $layout $spef $sdc] $::env(CLOCK_REPORT_LIBS)]
if {[file extension $layout] eq ".def"} {
  set inputs [concat $inputs $::env(CLOCK_REPORT_LEFS)]
}
foreach path $inputs {
  if {![file isfile $path]} {
    puts "clock report: FAIL missing input $path"
    exit 1
  }
}

# Load exactly one corner, because with several loaded the latencies of the corners mix
foreach library $::env(CLOCK_REPORT_LIBS) {
  read_liberty $library
}

# Read the layout, from the routed database or from a DEF
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(CLOCK_REPORT_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
read_spef $spef

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc

set file [open $output w]
puts $file "session $mode $corner"

# Find the macro cells of the layout
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macro_cells} {
    lappend macro_cells $master
  }
}

# Write the rising edge's early and late latency at every sink of each clock. A cell that passes
# the clock on (buffer, inverter, clock gate) is part of the tree and no sink.
set sinks 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set inst [$pin instance]
  set passes 0
  foreach driven [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $driven]} {
      set passes 1
    }
  }
  if {$passes} {
    continue
  }
  if {[get_property $inst ref_name] in $macro_cells} {
    set kind macro
  } elseif {[string match spare_* [get_full_name $inst]]} {
    set kind spare
  } else {
    set kind register
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    if {[regexp "\\($name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
      # An inverted branch carries the rising edge as a fall
      if {$rise_early eq "---"} {
        set rise_early $fall_early
        set rise_late $fall_late
      }
      puts $file "sink $name $kind [get_full_name $pin] $rise_early $rise_late"
      incr sinks
    }
  }
}
puts "clock report: $sinks clock sinks"

# Write the largest slew at every pin of the tree by class, the clock ports included
set tree_pins 0
foreach clock [get_clocks *] {
  foreach port [get_property $clock sources] {
    puts $file "slew port [get_full_name $port] [get_property $port slew_max]"
    incr tree_pins
  }
}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set cell [get_lib_cells -of_objects [$pin instance]]
  if {[get_property $pin direction] ne "input"} {
    set class output
  } elseif {[get_property [$pin instance] ref_name] in $macro_cells} {
    set class macro
  } elseif {[get_property $cell is_clock_gate]} {
    set class gate
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set class buffer
  } elseif {[get_property $pin is_register_clock]} {
    set class register
  } else {
    set class other
  }
  puts $file "slew $class [get_full_name $pin] [get_property $pin slew_max]"
  incr tree_pins
}
puts "clock report: $tree_pins pins of the tree"

# Name the tree's own cells, for the check against the netlist
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [get_property $pin direction] eq "output"} {
    puts $file "cell [get_full_name [$pin instance]] [get_property [$pin instance] ref_name]"
  }
}

# Write the worst setup and hold slack through every data port
set sources {}
foreach clock [get_clocks *] {
  foreach port [get_property $clock sources] {
    lappend sources [get_full_name $port]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $sources} {
    continue
  }
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  puts $file "port [get_full_name $port] [get_property $port direction] [join $slacks]"
}

puts $file "end"
close $file
puts "clock report: wrote $output"
