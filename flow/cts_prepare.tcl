# Vanth-STB clock tree preparation

source [file join [file dirname [info script]] padding.tcl]

# Take the macro clock pins off their nets, so that the tree builder puts them on no macro tree
# of their own. They go back onto the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set lib_pin [lindex [get_lib_pins -quiet [[$inst getMaster] getName]/$pin] 0]
    if {$net eq "NULL" || $lib_pin eq "" || ![get_property $lib_pin is_clock]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts prepare: [llength $::macro_clock_pins] macro clock pins taken off their nets"
