# Workload power of one corner

set corner $::env(POWER_REPORT_CORNER)
set layout $::env(POWER_REPORT_LAYOUT)
set spef $::env(POWER_REPORT_SPEF)
set sdc $::env(POWER_REPORT_SDC)
set activity $::env(POWER_REPORT_ACTIVITY)
set output $::env(POWER_REPORT_OUTPUT)
puts "power report: $corner corner, $layout"

# Stop on a missing input
foreach path [concat [list $layout $spef $sdc $activity] $::env(POWER_REPORT_LIBS) $::env(POWER_REPORT_LEFS)] {
  if {![file isfile $path]} {
    puts "power report: FAIL missing input $path"
    exit 1
  }
}

# Load exactly one corner
foreach library $::env(POWER_REPORT_LIBS) {
  read_liberty $library
}
foreach lef $::env(POWER_REPORT_LEFS) {
  read_lef $lef
}
read_def $layout
read_spef $spef

# Read the functional constraints against the built tree, for the clocks, drivers and loads
set ::clock_tree_built 1
read_sdc $sdc

# Annotate the workload's toggle rates and duty cycles. The activity file keeps them in the ::so
# array, in transitions per second, and sets them pin by pin.
namespace eval ::so {}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $activity
puts "power report: activity from $activity"

# Count the pins that the workload annotates
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
puts "power report: $annotated of $pins pins annotated"

# Write the groups of report_power and the macros' own share
set file [open $output w]
puts $file "session $corner"
puts $file "annotated $annotated $pins"
with_output_to_variable text {report_power -digits 6}
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    puts $file "group $group $internal $switching $leakage $total"
  }
}
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macros [[$inst getMaster] getName]
  }
}
dict for {name count} $macros {
  puts $file "macro $name $count"
}

# Follow a clock pin up through the tree's buffers and inverters to the cell or port that drives it
proc clock_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {open -}
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      foreach port [$net getBTerms] {
        return [list port [$port getName]]
      }
      return {undriven -}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list [lindex [split $master _] 0] [$inst getName]]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_activity {pin} {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    return {- - none}
  }
  return [get_property $found activity]
}

# Write each macro's power, and the activity and clock source of its clock pins
set scene [sta::cmd_scene]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  puts $file "instance macro [plain $name] [[$inst getMaster] getName] [sta::instance_power [sta::find_instance $name] $scene]"
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "CLOCK"} {
      continue
    }
    set pin [$mterm getName]
    lassign [clock_source [$inst findITerm $pin]] kind source
    puts $file "clock_pin [plain $name] $pin [pin_activity $name/$pin] $kind [plain $source]"
  }
}

# Write each clock gate's power and the activity of its enable and gated clock
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  puts $file "instance gate [plain $name] [[$inst getMaster] getName] [sta::instance_power [sta::find_instance $name] $scene]"
  puts $file "gate_pins [plain $name] [pin_activity $name/ENA] [pin_activity $name/GCLK]"
}
puts $file "end"
close $file
puts $text
puts "power report: wrote $output"
