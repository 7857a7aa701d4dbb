# Timing through a metal-only change

set mode $::env(CHANGE_PATHS_MODE)
set corner $::env(CHANGE_PATHS_CORNER)
set layout $::env(CHANGE_PATHS_LAYOUT)
set spef $::env(CHANGE_PATHS_SPEF)
set sdc $::env(CHANGE_PATHS_SDC)
set use_list $::env(CHANGE_PATHS_USE)
set output $::env(CHANGE_PATHS_OUTPUT)
puts "change paths: $mode mode at $corner, $layout"

# Stop on a missing input
foreach path [concat [list $layout $spef $sdc $use_list] $::env(CHANGE_PATHS_LIBS)] {
  if {![file isfile $path]} {
    puts "change paths: FAIL missing input $path"
    exit 1
  }
}

# One corner, the routed database, its parasitics and the mode's constraints
foreach library $::env(CHANGE_PATHS_LIBS) {
  read_liberty $library
}
read_db $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# Derate cells and wires by the sign-off's 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Pins of the used spares, from the use list
set stream [open $use_list r]
gets $stream header
set pins {}
while {[gets $stream line] >= 0} {
  lassign [split $line ","] instance pin net
  lappend pins "$instance/$pin"
}
close $stream

# Worst setup and hold path through each used spare's output, and into its flop's data and scan inputs
set file [open $output w]
puts $file "session $mode $corner"
set reported 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "change paths: FAIL $name is not in the layout"
    exit 1
  }
  set direction [get_property $pin direction]
  set is_clock [sta::is_clock $pin]
  if {$is_clock} {
    continue
  }
  foreach {check kind} {max setup min hold} {
    if {[string match SDF* [get_property [$pin instance] ref_name]] && $direction eq "input"} {
      set paths [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
    } else {
      set paths [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts $file "path $name $direction $kind none"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $file [format "path %s %s %s %.1f %s %s" $name $direction $kind $slack $start $end]
    incr reported
  }
}
close $file
puts "change paths: $reported paths written to $output"
