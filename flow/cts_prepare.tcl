# Vanth-STB clock tree preparation

source [file join [file dirname [info script]] padding.tcl]

# Take the macro clock pins off their nets, so that the tree builder puts them on no macro tree
# of their own. They go back onto their banks' clock gates once the register tree is built.
set ::macro_clock_pins {}
set ::macro_clock_gates {}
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
    set gate [$net getFirstDriverInst]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts prepare: [$inst getName]/$pin is not driven by a clock gate"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$gate getName]]
    if {[lsearch -exact $::macro_clock_gates [$gate getName]] < 0} {
      lappend ::macro_clock_gates [$gate getName]
    }
    $iterm disconnect
  }
}

# Take the banks' clock gates off the register clock too, so that the builder neither balances
# them as sinks nor builds under them. Each becomes the root of its bank's macro branch.
set ::macro_gate_clocks [dict create]
foreach name $::macro_clock_gates {
  set clock [[[ord::get_db_block] findInst $name] findITerm CLK]
  dict set ::macro_gate_clocks $name [[$clock getNet] getName]
  $clock disconnect
}
puts "cts prepare: [llength $::macro_clock_pins] macro clock pins and [llength $::macro_clock_gates]\
  bank clock gates taken off their nets"
