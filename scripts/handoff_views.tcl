# Vanth-STB hand-off views

set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)
puts "handoff: $view view from $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)

# Write the abstract, with the supply straps as pins and the routed layers as obstructions
if {$view eq "abstract"} {
  write_abstract_lef $output

  # Reopen the reserved M7 stripes to the core's routes. The abstract grows and merges shapes, which
  # closes them.
  source [file join [file dirname [info script]] handoff_stripes.tcl]
  set cuts [cut_reserved_stripes $output]
  puts "handoff: cut $cuts M7 obstructions at the reserved stripes"
  puts "handoff: wrote $output"
  exit
}

# Load exactly one corner. With several loaded, every model takes the slow clock-to-output.
set corner $view
set mode $::env(HANDOFF_MODE)
puts "handoff: $mode mode at corner $corner"
define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}

# Read the routed parasitics for this corner
read_spef -corner $corner $::env(HANDOFF_SPEF)

# Read the mode's constraints against the built tree, from a copy without set_driving_cell, because
# the timing model would add the clock port's driver to every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write the timing model
report_checks -path_delay max -format end -digits 1
write_timing_model -corner $corner -library_name vanth_stb_${mode}_$corner -cell_name vanth_stb $output
puts "handoff: wrote $output"
