# Vanth-STB hand-off constraints

set mode $::env(HANDOFF_MODE)
set source $::env(HANDOFF_SDC)
set named [string map [list "[pwd]/" ""] $source]
set layout $::env(HANDOFF_DEF)
set spef $::env(HANDOFF_SPEF)
set output $::env(HANDOFF_OUTPUT)
set corners $::env(HANDOFF_CORNERS)
puts "handoff: $mode constraints at [string toupper $corners] from $named, references measured on $layout"

# Load one corner only, as sign-off times one corner at a time. With several loaded, the helper would pick
# one register for all of them, and at each corner the budgets would count from a register other than
# sign-off's.
if {[llength $corners] != 1} {
  error "handoff: constraints are written one corner a session, and HANDOFF_CORNERS names [llength $corners]: $corners"
}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $layout
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Read the mode's constraints against the built tree, as sign-off reads them
set handle [open $source]
set text [read $handle]
close $handle
set ::clock_tree_built 1
source $source

# Stop on constraints without the clock transition limit, which the integrator's clocks must meet too
set limits [regexp -all -inline -line {^\s*set_max_transition\M[^#]*-clock_path.*$} $text]
if {![llength $limits]} {
  error "handoff: $source sets no transition limit on clock paths"
}
foreach limit $limits {
  puts "handoff: carries [string trim $limit]"
}

# Take each budget reference that the constraints measured, with the mean it stands for at each corner
set references [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text]
if {![llength $references]} {
  error "handoff: $source measures no budget reference"
}
set written {}
foreach {line name clock} $references {
  set value [set ::$name]
  if {[lindex $value 2] ne "-reference_pin"} {
    error "handoff: $clock has no reference register in $source, so the clock tree is not built"
  }
  set pin [get_full_name [lindex $value 3]]
  set figures {}
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    lappend figures [format "%s %.1f ps" [string toupper $corner] $mean]
    puts "handoff: $clock at [string toupper $corner]: mean register latency [format %.3f $mean] ps, reference $pin"
  }
  append written "# Mean $clock register latency [join $figures {, }]\n"
  append written "set $name {-clock $clock -reference_pin {$pin}}\n"
}

# Replace the helper and its measurements with the registers found
set header "# Port budgets count from the register nearest the mean latency of its clock at [string toupper [join $corners {, }]],\n"
append header "# measured on the layout $layout (sha256 [lindex [exec sha256sum $layout] 0]).\n"
set lines {}
set replaced 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend lines [string trimright "$header$written" \n]
    incr replaced
  } elseif {[regexp {^set \w+ \[at_mean_arrival \w+\]$} $line]} {
    continue
  } else {
    lappend lines $line
  }
}
set text [join $lines \n]

# Write the core period as the number that this session read, so that the hand-off copy needs no variable
set period_block {# Clocks. The core clock's period in ps is VANTH_CORE_PERIOD_PS, which the sign-off configuration and the
# Makefile set: 1000 for the 1.0 GHz grade, 1111 for the 900 MHz grade. clk_cfg runs at half its rate.
if {![info exists ::env(VANTH_CORE_PERIOD_PS)] || ![string is double -strict $::env(VANTH_CORE_PERIOD_PS)]} {
    error "vanth_stb_func.sdc: VANTH_CORE_PERIOD_PS is not set to a period in ps"
}
set core_period $::env(VANTH_CORE_PERIOD_PS)}
set at [string first $period_block $text]
if {$at >= 0} {
  set period_text "# Clocks. The core clock's period in ps, as timed for this copy; clk_cfg runs at half its rate.\n"
  append period_text "set core_period $::core_period"
  set text [string replace $text $at [expr {$at + [string length $period_block] - 1}] $period_text]
  puts "handoff: core period written as $::core_period ps"
}

# Propagate the clocks always, because the hand-off layout has its tree
set guard {if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}}
set at [string first $guard $text]
if {$at >= 0} {
  set text [string replace $text $at [expr {$at + [string length $guard] - 1}] {set_propagated_clock [all_clocks]}]
  incr replaced
}
if {$replaced != 2} {
  error "handoff: $source does not have the helper and tree guard that this script replaces"
}
foreach leftover {source at_mean_arrival mean_clock_arrival clock_tree_built VANTH_CORE_PERIOD_PS} {
  if {[regexp -line "^\[^#\]*\\m$leftover\\M" $text]} {
    error "handoff: the hand-off constraints still use $leftover"
  }
}

# Write them with a line that names their generator
set title [lindex [split $text \n] 0]
set body [join [lrange [split $text \n] 1 end] \n]
set handle [open $output.new w]
puts $handle "$title, hand-off copy for the [string toupper $corners] corner"
puts $handle "# Generated by scripts/handoff_constraints.tcl from $named. Do not edit."
puts -nonewline $handle "$body\n"
close $handle
file rename -force $output.new $output
puts "handoff: wrote $output"
