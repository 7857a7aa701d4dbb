# Timing model or flat netlist, one corner and mode

set design $::env(COMPARE_DESIGN)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
puts "compare: $design timing, mode $mode at corner $corner"

# Load the block flat with its parasitics, or the wrapper around its timing model
define_corners $corner
if {$design eq "flat"} {
  foreach library $::env(COMPARE_LIBS) {
    read_liberty -corner $corner $library
  }
  read_verilog $::env(COMPARE_NETLIST)
  link_design vanth_stb
  read_spef -corner $corner $::env(COMPARE_SPEF)
} else {
  read_liberty -corner $corner $::env(COMPARE_MODEL)
  read_verilog $::env(COMPARE_WRAPPER)
  link_design vanth_stb_wrapper
}

# Read the mode's constraints as the model saw them, but with the port budgets against the clock edge
# at the block's pins. With the tree marked built, the flat run would take them from a register deep
# inside, which the wrapper has no counterpart for.
set ::clock_tree_built 0
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# Keep the mode's derates on the wrapper too. The model's delay arcs hold none, as a cell's don't, while
# its setup and hold arcs already hold the block's own derated paths and take no cell derate.

# List the macros of the flat netlist, whose Liberty is typical at every corner
set macros {}
if {$design eq "flat"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(COMPARE_MACRO)} {
      lappend macros $cell
    }
  }
  puts "compare: [llength $macros] macros of $::env(COMPARE_MACRO)"
  if {![llength $macros]} {
    error "compare: the netlist holds no $::env(COMPARE_MACRO)"
  }
}

proc worst_slack {arguments} {
  set worst none
  foreach path [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set groups {
  store   {st_*}
  load    {ld0_* ld1_*}
  forward {fw0_* fw1_*}
  drain   {dr_*}
  tag     {tg_*}
  config  {axi_*}
  scan    {scan_*}
  reset   {rst_*}
}

# Time each group: setup and hold from its inputs, late and early arrival at its outputs
set output [open $::env(COMPARE_OUTPUT).new w]
foreach {group patterns} $groups {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  puts $output "ports\t$group\t[llength $inputs]\t[llength $outputs]"

  foreach {figure ends delay} {"input setup" inputs max "input hold" inputs min "output max" outputs max "output min" outputs min} {
    set ports [set $ends]
    if {![llength $ports]} continue
    set side [expr {$ends eq "inputs" ? "-from" : "-to"}]
    set slack [worst_slack [list $side $ports -path_delay $delay]]

    # Mark a figure whose ports reach a macro without a register between them
    set macro ""
    if {[llength $macros]} {
      set across [expr {$ends eq "inputs" ? [list -from $ports -to $macros] : [list -from $macros -to $ports]}]
      set macro [expr {[worst_slack [concat $across -path_delay $delay]] eq "none" ? "logic" : "sram"}]
    }
    set shown [expr {$slack eq "none" ? "none" : [format %.2f $slack]}]
    puts $output "slack\t$group\t$figure\t$shown\t$macro"
    puts "compare: $group $figure [llength $ports] ports, worst slack $shown $macro"
  }
}
# Compare the worst register paths with those at the macros, since the model's minimum period rests
# on the worse of the two
if {[llength $macros]} {
  set registers [worst_slack [list -from [all_registers] -to [all_registers] -path_delay max]]
  set from_macros [worst_slack [list -from $macros -path_delay max]]
  set to_macros [worst_slack [list -to $macros -path_delay max]]
  puts $output "internal\t$registers\t$from_macros\t$to_macros"
  puts "compare: register paths worst slack $registers, from macros $from_macros, to macros $to_macros"
}
puts $output "done"
close $output
file rename -force $::env(COMPARE_OUTPUT).new $::env(COMPARE_OUTPUT)
puts "compare: wrote $::env(COMPARE_OUTPUT)"
